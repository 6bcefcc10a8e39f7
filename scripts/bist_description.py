#!/usr/bin/env python3
"""Memory BIST description for hand-off: TAP codes and registers, the start and readback
sequence, the pass bit of each macro and the run length, all read from the sources."""

import argparse
import json
import os
import re
import sys


def read(path):
    with open(path) as stream:
        return stream.read()


def verilog_number(text):
    """Value of a sized Verilog literal such as 4'h8, 32'h14B4_3001 or 1'b1."""
    match = re.fullmatch(r"(\d+)'([bhd])([0-9A-Fa-f_]+)", text.strip())
    if not match:
        raise SystemExit(f"not a sized literal: {text}")
    base = {"b": 2, "h": 16, "d": 10}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise SystemExit(f"not found in the sources: {what}")
    return match


def width(text, name):
    high, low = find(rf"logic\s*\[(\d+):(\d+)\]\s*{name}\s*;", text, f"declaration of {name}").groups()
    return int(high) - int(low) + 1


def concatenation_fields(expression, widths):
    """Fields of a concatenation, least significant first, as (name, low bit, width)."""
    fields = []
    for part in reversed([part.strip() for part in expression.split(",")]):
        if re.fullmatch(r"\d+'d0", part):
            fields.append(("0", int(part.split("'")[0])))
        else:
            name = re.match(r"\w+", part).group(0)
            fields.append((name, widths[name]))
    low = 0
    placed = []
    for name, size in fields:
        placed.append((name, low, size))
        low += size
    return placed


class Tap:
    """The TAP controller as its RTL writes it: state -> (next on TMS 0, next on TMS 1)."""

    def __init__(self, text):
        states = find(r"typedef enum logic \[\d+:\d+\] \{(.*?)\} state_t;", text, "TAP states", re.S).group(1)
        self.states = [name.strip() for name in states.split(",")]
        self.next = {}
        for state, on_one, on_zero in re.findall(r"(\w+):\s*state_next = tms \? (\w+) : (\w+);", text):
            self.next[state] = (on_zero, on_one)
        default = find(r"default:\s*state_next = tms \? (\w+) : (\w+);", text, "TAP default transition")
        for state in self.states:
            if state not in self.next:
                self.next[state] = (default.group(2), default.group(1))

    def walk(self, state, moves):
        visited = []
        for tms in moves:
            state = self.next[state][tms]
            visited.append(state)
        return visited


def task_moves(bench, task):
    """TMS values of a testbench task's moves before and after its shift loop."""
    body = find(rf"task automatic {task}\(.*?endtask", bench, f"testbench task {task}", re.S).group(0)
    before, after = body.split("for (int i", 1)
    values = lambda part: [int(bit) for bit in re.findall(r"tap_move\(1'b([01])\)", part)]
    return values(before), values(after)


def scan(tap, state, moves_before, moves_after, bits, tdi, kind):
    """Vectors of one scan from Run-Test/Idle: rows of TMS, TDI and the state after the edge."""
    rows = []
    for tms in moves_before:
        state = tap.next[state][tms]
        rows.append({"tms": tms, "tdi": 0, "state": state})
    if state != f"SHIFT_{kind}":
        raise SystemExit(f"the testbench's moves reach {state}, not SHIFT_{kind}")
    for bit in range(bits):
        tms = int(bit == bits - 1)
        shifting = state
        state = tap.next[state][tms]
        rows.append({"tms": tms, "tdi": (tdi >> bit) & 1, "state": state, "shift": shifting, "bit": bit})
    for tms in moves_after:
        state = tap.next[state][tms]
        rows.append({"tms": tms, "tdi": 0, "state": state})
    if state != "RUN_TEST_IDLE":
        raise SystemExit(f"a {kind} scan ends in {state}, not Run-Test/Idle")
    return rows, state


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--bench", required=True, help="chip testbench")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--json", required=True)
    parser.add_argument("--document", required=True)
    args = parser.parse_args()

    tap_text = read(f"{args.rtl}/tap.sv")
    core = read(f"{args.rtl}/kirkconnel_core.sv")
    mbist = read(f"{args.rtl}/mbist.sv")
    spi = read(f"{args.rtl}/spi_regs.sv")
    bench = read(args.bench)
    with open(args.report) as stream:
        report = json.load(stream)

    # Instructions and data registers
    codes = {name: verilog_number(value)[1] for name, value in
             re.findall(r"localparam logic \[\d+:\d+\] (\w+)\s*= (\d+'[bh][0-9A-Fa-f_]+);", tap_text)}
    ir_length = width(tap_text, "ir_shift")
    ir_capture = codes["IR_CAPTURE"]
    idcode = verilog_number(find(r"IDCODE_VALUE = (\d+'h[0-9A-Fa-f_]+);", tap_text, "IDCODE value").group(1))[1]
    shift_length = width(tap_text, "data_shift")
    status_length = width(tap_text, "status")
    short = find(r"if \(instruction == (\w+)\) begin\s*shift_word\[(\d+)\] = tdi;", tap_text, "short register")
    bypass = find(r"if \(instruction != (\w+) && instruction != (\w+)\) begin\s*shift_word\[0\] = tdi;",
                  tap_text, "one-bit registers")
    full_length = {short.group(1): int(short.group(2)) + 1}
    for name in bypass.groups():
        full_length.setdefault(name, shift_length)
    if full_length.get("BIST_STATUS") != status_length:
        raise SystemExit("the BIST_STATUS register and the status word differ in length")
    start = find(r"bist_start_request <= state == (\w+) && instruction == (\w+) && data_shift\[0\];",
                 tap_text, "start condition")
    bench_codes = {name.removeprefix("IR_"): verilog_number(value)[1] for name, value in
                   re.findall(r"localparam logic \[3:0\] (IR_\w+) = (4'h[0-9A-F]);", bench)}
    for name in ("IDCODE", "BIST_START", "BIST_STATUS"):
        if bench_codes.get(name) != codes[name]:
            raise SystemExit(f"the testbench and the TAP differ on the code of {name}")
    instructions = [
        {"instruction": "IDCODE", "code": codes["IDCODE"], "length": full_length["IDCODE"],
         "captures": idcode},
        {"instruction": "BIST_START", "code": codes["BIST_START"], "length": 1, "captures": 0},
        {"instruction": "BIST_STATUS", "code": codes["BIST_STATUS"], "length": full_length["BIST_STATUS"],
         "captures": None},
        {"instruction": "BYPASS", "code": bench_codes["BYPASS"], "length": 1, "captures": 0},
    ]

    # Status word and pass bits
    status_expression = find(r"assign status = \{(.*)\};", tap_text, "status word").group(1)
    status_fields = [re.match(r"\w+", part).group(0) for part in status_expression.split(", ")]
    widths = {"bist_pass": status_length - 2, "running_sync": 1, "done_sync": 1}
    placed = concatenation_fields(", ".join(status_fields), widths)
    layout = {name: (low, size) for name, low, size in placed}
    pass_low, pass_count = layout["bist_pass"]

    macros = []
    for match in re.finditer(r"(?:for \(genvar k = 0; k < (\d+); k\+\+\) begin : (\w+)\s*)?"
                             r"sram_wrap #\((.*?)\)\s*(\w+) \((.*?)\);", core, re.S):
        count, block, parameters, instance, ports = match.groups()
        words = int(find(r"\.WORDS\s*\((\d+)\)", parameters, "WORDS").group(1))
        bits = int(find(r"\.BITS\s*\((\d+)\)", parameters, "BITS").group(1))
        offset, loop = find(r"\.bist_fail\s*\(bist_fail\[(\d*)\+?(k?)\]\)", ports, "bist_fail").groups()
        for k in range(int(count) if count else 1):
            fail = int(offset or 0) + (k if loop else 0)
            path = f"u_core.{block}[{k}].{instance}" if block else f"u_core.{instance}"
            name = (block.removeprefix("g_") + str(k)) if block else instance.removeprefix("u_")
            macros.append({"name": name, "fail_index": fail, "wrapper": path, "words": words, "bits": bits})
    netlist = read(args.netlist)
    for macro in macros:
        found = re.findall(rf"^\s*(RM_IHPSG13_\w+)\s+\\({re.escape(macro['wrapper'])}\.\S+)\s", netlist, re.M)
        if len(found) != 1:
            raise SystemExit(f"{macro['wrapper']}: {len(found)} macros in the netlist")
        macro["master"], macro["instance"] = found[0]
        macro["status_bit"] = pass_low + macro["fail_index"]
    macros.sort(key=lambda macro: macro["fail_index"])
    if [macro["fail_index"] for macro in macros] != list(range(pass_count)):
        raise SystemExit("the macros do not fill the pass bits")

    # Expected readout: done, not running, every macro passed
    values = {"done_sync": 1, "running_sync": 0, "bist_pass": (1 << pass_count) - 1}
    expected = sum(values[name] << low for name, (low, size) in layout.items())
    running = 1 << layout["running_sync"][0]
    bench_status = find(r"check_equal\(status, 12'h([0-9A-F]+), \"BIST_STATUS at the end", bench, "final status check")
    if int(bench_status.group(1), 16) != expected:
        raise SystemExit(f"the testbench expects 0x{bench_status.group(1)} at the end, the RTL gives 0x{expected:03X}")
    result_address = verilog_number(find(r"BIST_RESULT_ADDRESS\s*= (7'h[0-9A-F]+);", spi, "BIST_RESULT address").group(1))[1]
    result_fields = concatenation_fields(find(r"BIST_RESULT_ADDRESS:\s*read_value = \{(.*?)\};", spi,
                                              "BIST_RESULT word").group(1), {"bist_done": 1, "bist_pass": pass_count})
    result = sum(({"bist_done": 1, "bist_pass": (1 << pass_count) - 1}.get(name, 0)) << low
                 for name, low, size in result_fields)
    bench_result = find(r"spi_expect\(REG_BIST_RESULT, 16'h([0-9A-F]+), \"BIST_RESULT\"\)", bench, "BIST_RESULT check")
    if int(bench_result.group(1), 16) != result:
        raise SystemExit("the testbench and the SPI registers differ on BIST_RESULT")

    # Sequences, from the testbench's scan tasks walked through the RTL's state machine
    tap = Tap(tap_text)
    ir_before, ir_after = task_moves(bench, "tap_ir")
    dr_before, dr_after = task_moves(bench, "tap_dr")
    state = tap.walk("TEST_LOGIC_RESET", [0])[-1]
    start_ir, state = scan(tap, state, ir_before, ir_after, ir_length, codes["BIST_START"], "IR")
    start_dr, state = scan(tap, state, dr_before, dr_after, 1, 1, "DR")
    if not any(row["state"] == start.group(1) for row in start_dr):
        raise SystemExit("the start scan passes no Update-DR")
    status_ir, state = scan(tap, state, ir_before, ir_after, ir_length, codes["BIST_STATUS"], "IR")
    poll = [1, 0, 0, 1, 1]
    poll_states = tap.walk(state, poll)
    if poll_states[1:] != ["CAPTURE_DR", "SHIFT_DR", "EXIT1_DR", "UPDATE_DR"]:
        raise SystemExit(f"the poll walks {poll_states}")
    readout, state = scan(tap, state, dr_before, dr_after, status_length, 0, "DR")
    for row in readout:
        if "bit" in row:
            row["tdo"] = (expected >> row["bit"]) & 1
    for row in start_ir + status_ir:
        if "bit" in row:
            row["tdo"] = (ir_capture >> row["bit"]) & 1
    for row in start_dr:
        if "bit" in row:
            row["tdo"] = 0

    tck = float(find(r"localparam real TCK_PERIOD_NS = ([\d.]+);", bench, "TCK period").group(1))
    limit = float(find(r"tap_poll_bist_done\(([\d.]+),", bench, "poll limit").group(1))
    backgrounds = verilog_number(find(r"LAST_BACKGROUND = (3'd\d);", mbist, "backgrounds").group(1))[1] + 1
    elements = verilog_number(find(r"LAST_ELEMENT = (3'd\d);", mbist, "March elements").group(1))[1] + 1
    figures = report["figures"]
    for key in ("bench_bist_cycles", "bench_bist_start_ns", "bench_bist_end_ns"):
        if key not in figures:
            raise SystemExit(f"the sign-off report has no figure {key}")
    core_period = figures["period_core_clk_ns"]

    description = {
        "generated_by": "scripts/bist_description.py",
        "ir_length": ir_length, "ir_capture": ir_capture, "tck_period_ns": tck, "status_length": status_length,
        "instructions": instructions,
        "status_fields": [{"field": name, "low": low, "width": size} for name, low, size in placed],
        "macros": macros,
        "expected_status": expected, "status_while_running": running,
        "bist_result_address": result_address, "expected_bist_result": result,
        "sequences": {"start": start_ir + start_dr, "select_status": status_ir, "poll": poll, "readout": readout},
        "march_elements": elements, "backgrounds": backgrounds,
        "cycles": int(figures["bench_bist_cycles"]), "cycle_limit": int(limit),
        "bench_start_ns": figures["bench_bist_start_ns"], "bench_end_ns": figures["bench_bist_end_ns"],
        "core_period_ns": core_period, "run": os.path.dirname(args.report),
    }
    with open(args.json, "w") as stream:
        json.dump(description, stream, indent=1)
        stream.write("\n")
    write_document(description, args.document)
    print(f"BIST description: {len(macros)} macros, status 0x{expected:03X} when passed, "
          f"{description['cycles']} core cycles in the sign-off's bench run")
    return 0


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


STATE_NAMES = {
    "TEST_LOGIC_RESET": "Test-Logic-Reset", "RUN_TEST_IDLE": "Run-Test/Idle", "SELECT_DR_SCAN": "Select-DR-Scan",
    "CAPTURE_DR": "Capture-DR", "SHIFT_DR": "Shift-DR", "EXIT1_DR": "Exit1-DR", "PAUSE_DR": "Pause-DR",
    "EXIT2_DR": "Exit2-DR", "UPDATE_DR": "Update-DR", "SELECT_IR_SCAN": "Select-IR-Scan", "CAPTURE_IR": "Capture-IR",
    "SHIFT_IR": "Shift-IR", "EXIT1_IR": "Exit1-IR", "PAUSE_IR": "Pause-IR", "EXIT2_IR": "Exit2-IR",
    "UPDATE_IR": "Update-IR",
}


def vector_rows(rows):
    table_rows = []
    for number, row in enumerate(rows, 1):
        tdo = row.get("tdo", "")
        table_rows.append([number, row["tms"], row["tdi"] if "bit" in row else "", tdo, STATE_NAMES[row["state"]]])
    return table_rows


def write_document(description, path):
    instructions = description["instructions"]
    code_rows = []
    for entry in instructions:
        captures = "status word" if entry["captures"] is None else f"0x{entry['captures']:X}"
        code = f"0x{entry['code']:X}" + (" and all others" if entry["instruction"] == "BYPASS" else "")
        code_rows.append([code, entry["instruction"], entry["length"], captures])
    field_rows = []
    names = {"done_sync": "done", "running_sync": "running", "bist_pass": "pass bits"}
    for field in description["status_fields"]:
        bits = f"[{field['low']}]" if field["width"] == 1 else f"[{field['low'] + field['width'] - 1}:{field['low']}]"
        field_rows.append([bits, names[field["field"]]])
    macro_rows = [[macro["status_bit"], macro["fail_index"], macro["name"], macro["instance"], macro["master"],
                   f"{macro['words']} x {macro['bits']}"] for macro in description["macros"]]
    sequences = description["sequences"]
    cycles = description["cycles"]
    period = description["core_period_ns"]
    tck = description["tck_period_ns"]
    expected = description["expected_status"]
    readout_bits = "".join(str((expected >> bit) & 1) for bit in range(description["status_length"]))

    text = f"""Kirkconnel-RTDC memory BIST
===========================

Generated by ``scripts/bist_description.py`` from the TAP, core, BIST and SPI register RTL, the chip
testbench, the final netlist and the sign-off report.

The BIST controller tests all ten memory macros at once. A start from the TAP holds the data path in
reset, switches every macro to its BIST port and runs March C- ({description["march_elements"]} elements) with
{description["backgrounds"]} data backgrounds, one operation a ``core_clk`` cycle, then writes and reads every word
once through the functional ports. Each macro's collar keeps a fail flag, and the TAP reads back done
and one pass bit a macro. The results stay until the next ``rst_n``, and later starts are ignored.

TAP instructions
----------------

The instruction register is {description["ir_length"]} bits long and captures
{description["ir_capture"]:0{description["ir_length"]}b}. ``tap_trst_n`` low, or five ``tap_tck`` cycles with
``tap_tms`` high, reset the TAP to Test-Logic-Reset with ``IDCODE`` selected. Data and instructions
shift least significant bit first. ``tap_tdo`` changes on the falling edge of ``tap_tck`` and is
sampled on the rising edge. The testbench runs ``tap_tck`` at {tck:g} ns.

{table(["Code", "Instruction", "Register bits", "Captures"], code_rows)}

``BIST_STATUS`` captures this word at Capture-DR:

{table(["Bits", "Field"], field_rows)}

The pass bits read 0 until done is set, and stay still once it is.

Pass bits
---------

{table(["Status bit", "Pass bit", "Macro", "Instance", "Cell", "Words x bits"], macro_rows)}

Starting a run and reading it back
----------------------------------

The sequence below is the one the testbench's ``test=bist`` run uses. Each row is one ``tap_tck``
cycle: ``tap_tms`` and ``tap_tdi`` are set while ``tap_tck`` is low, the state is the one entered at
the rising edge, and ``tap_tdo`` is the value expected just before that edge. From Test-Logic-Reset,
one cycle with ``tap_tms`` low enters Run-Test/Idle.

Start: the instruction ``BIST_START``, then a 1-bit data scan of 1. The start request rises at
Update-DR for one ``tap_tck`` cycle.

{table(["Cycle", "TMS", "TDI", "TDO", "State"], vector_rows(sequences["start"]))}

Select ``BIST_STATUS``:

{table(["Cycle", "TMS", "TDI", "TDO", "State"], vector_rows(sequences["select_status"]))}

Poll: from Run-Test/Idle, ``tap_tms`` = 1 enters Select-DR-Scan, and each poll then takes four cycles
with ``tap_tms`` = 0, 0, 1, 1 into Capture-DR, Shift-DR, Exit1-DR and Update-DR. ``tap_tdo`` read
just before the edge that leaves Shift-DR is the done bit. While it reads 0, one more cycle with ``tap_tms`` = 1 returns to
Select-DR-Scan for the next poll, five cycles a poll. Once it reads 1, ``tap_tms`` = 0 returns to
Run-Test/Idle. While the BIST runs, a full read of the register gives 0x{description["status_while_running"]:03X}.

Readout: a 12-bit data scan of ``BIST_STATUS``. A chip whose ten macros all pass reads 0x{expected:03X},
that is {readout_bits} in shift order.

{table(["Cycle", "TMS", "TDI", "TDO", "State"], vector_rows(sequences["readout"]))}

The same result can be read over SPI at ``BIST_RESULT`` (address 0x{description["bist_result_address"]:02X}), which
then reads 0x{description["expected_bist_result"]:04X}. A pulse on ``rst_n`` clears the results and returns the data path
to operation.

Run length
----------

In the bench run ``test=bist,case=small_frames`` of the whole sign-off run in ``{description["run"]}``,
the BIST started at {description["bench_start_ns"] / 1000:.3f} us and the bench first saw done through the TAP
{cycles} ``core_clk`` cycles of {period:g} ns ({cycles * period / 1000:.1f} us) later, the window closing at
{description["bench_end_ns"] / 1000:.3f} us. The poll samples done every five ``tap_tck``
cycles, so this count can exceed the controller's own by up to {5 * tck / period:.0f} core cycles. The
testbench fails a run that takes more than {description["cycle_limit"]} cycles.
"""
    with open(path, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    sys.exit(main())
