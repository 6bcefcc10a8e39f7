# Registers whose next state the 1.1 patch changes
u_core.u_spi_regs.drop_count[*]
u_core.u_frame_timer.max_frame_cycles[*]
# IDCODE version 1 to 2: bits 28 and 29 of the captured word
u_core.u_tap.data_shift[28]
u_core.u_tap.data_shift[29]
