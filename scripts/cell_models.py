#!/usr/bin/env python3
import argparse
import re
import sys

import liberty
import netlist


def storage_model(cell):
    storage = cell.storage
    state = storage["state"]
    inverse = storage["inverse"]
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
    if storage["clear"] or storage["preset"]:
        raise liberty.LibertyError(f"{cell.name}: asynchronous clear or preset is not modelled")

    if storage["kind"] == "ff":
        clock = storage["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        if not re.fullmatch(r"\w+", clock):
            raise liberty.LibertyError(f"{cell.name}: clock {storage['clocked_on']!r} is not modelled")
        lines.append(f"  always @({edge} {clock}) {state} <= {liberty.verilog_expression(storage['next_state'])};")
    else:
        enable = liberty.verilog_expression(storage["enable"])
        data = liberty.verilog_expression(storage["data_in"])
        lines.append(f"  always @* if ({enable}) {state} = {data};")
    return lines


# the kit's gates hold the enable while the clock is high
def clock_gate_model(cell):
    if cell.clock_gate != "latch_posedge_precontrol":
        raise liberty.LibertyError(f"{cell.name}: clock gate of type {cell.clock_gate} is not modelled")
    for pin in ("CLK", "ENA", "SE", "GCLK"):
        if pin not in cell.pins:
            raise liberty.LibertyError(f"{cell.name}: clock gate without pin {pin}")
    return [
        "  reg IQ;",
        "  always @* if (!CLK) IQ = ENA | SE;",
    ]


# scan flops and clock gates print their pins at the strobe, for the capture test
def probe_model(cell, strobe):
    clocks = {"CLK", "GCLK"} if cell.clock_gate else {cell.storage["clocked_on"].lstrip("!").strip()}
    pins = [pin for pin in cell.outputs() + cell.inputs() if pin not in clocks]
    text = " ".join(f"{pin}=%b" for pin in pins)
    return [
        "`ifdef CAPTURE_PROBE",
        f"  always @(posedge {strobe}) $display(\"probe %m {text}\", {', '.join(pins)});",
        "`endif",
    ]


def cell_model(cell, strobe=None):
    if cell.has_bus:
        raise liberty.LibertyError(f"{cell.name}: bus pins are not modelled")
    inputs = cell.inputs()
    outputs = cell.outputs()
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    if cell.clock_gate:
        lines.extend(clock_gate_model(cell))
    elif cell.storage:
        lines.extend(storage_model(cell))
    elif cell.has_statetable:
        raise liberty.LibertyError(f"{cell.name}: state table is not modelled")

    for pin in outputs:
        if pin not in cell.functions:
            raise liberty.LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty.verilog_expression(cell.functions[pin])};")
    if strobe and (cell.clock_gate or (cell.storage and cell.storage["kind"] == "ff")):
        lines.extend(probe_model(cell, strobe))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the cells that netlists use, from Liberty.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="files whose modules need no model")
    parser.add_argument("--output", required=True)
    parser.add_argument("--probe", help="strobe for the pin probes of flops and clock gates")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlist)
    except netlist.NetlistError as error:
        sys.exit(f"error: {error}")

    provided = set(modules)
    for path in arguments.models:
        with open(path) as handle:
            provided.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))

    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in provided:
                used.setdefault(instance.master, set()).update(pin for pin, bits in instance.pins.items() if bits)

    cells = liberty.read(arguments.liberty, set(used))
    text = []
    for master in sorted(used):
        if master in cells:
            try:
                text.append(cell_model(cells[master], arguments.probe))
            except liberty.LibertyError as error:
                sys.exit(f"error: {error}")
        elif not used[master]:
            # tap, fill and decap cells have no signal pins
            text.append(f"module {master};\nendmodule\n")
        else:
            sys.exit(f"error: no Liberty cell for {master}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"{len(used)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
