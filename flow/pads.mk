# Pad table of the integration notes, from the routed layout

PAD_TABLE_LAYOUT = $(KIRKCONNEL)/final/kirkconnel.def
PAD_TABLE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# Reads the routed layout as it stands and never rebuilds it; make gds does that
.PHONY: pad-table
pad-table: $(PAD_TABLE_LAYOUT)
	python3 scripts/pad_table.py --def $(PAD_TABLE_LAYOUT) $(addprefix --lef ,$(PAD_TABLE_LEFS)) \
		--bond-pad bondpad_70x70 --out doc/pads.rst
