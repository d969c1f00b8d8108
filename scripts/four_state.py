#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The RTL instantiates the kit's ICGx1, whose own model needs timing checks
# to drive its delayed inputs. This model is the cell's function alone.
CLOCK_GATE_MODEL = """\
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

MACRO_MODELS = ["models/fakeram_256x64.sv", "models/fakeregfile_128x64.sv"]

PORT = re.compile(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?")
CONTROL_NAME = re.compile(r"(_valid|_ready|credit|interrupt|irq)$")


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def read_ports(source, top):
    text = source.read_text()
    header = re.search(r"^module\s+" + top + r"\b(.*?)^\);", text, re.S | re.M)
    if not header:
        fail(f"no module {top} in {source}")
    body = header.group(1)
    imports = re.findall(r"import\s+(\w+)::\*\s*;", body)

    # The port list is the last parenthesis of the header, after any parameters.
    start = body.rindex("(\n") + 2
    ports = []
    for line in body[start:].splitlines():
        line = line.strip()
        if not line or line.startswith(("//", "/*")):
            continue
        match = PORT.fullmatch(line)
        if not match:
            fail(f"port line not understood in {source}: {line}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        fail(f"no ports read from {top}")
    return imports, ports


def is_control(direction, width, name):
    return direction == "output" and (not width or bool(CONTROL_NAME.search(name)))


def idle_value(name):
    if name.startswith(("scan_", "test_")):
        return "'0"
    return "'1" if name.endswith("ready") else "'0"


def testbench(top, imports, ports, clocks, resets, run_cycles):
    clock_names = [clock["port"] for clock in clocks]
    reset_names = [reset["port"] for reset in resets]
    controls = [name for direction, width, name in ports if is_control(direction, width, name)]
    first = clock_names[0]
    slowest = max(clocks, key=lambda clock: clock["period_ns"])["port"]

    lines = ["`timescale 1ns/1fs", "", "module four_state_tb;"]
    lines += [f"  import {package}::*;" for package in imports]
    lines.append("")

    lines.append("  // CLOCKS")
    for clock in clocks:
        lines.append(f"  logic {clock['port']} = 1'b0;")
        lines.append(f"  always #({clock['period_ns'] / 2:.6f}) {clock['port']} = ~{clock['port']};")
    lines.append("")

    lines.append("  // RESETS AND IDLE INPUTS")
    for reset in resets:
        inactive = "1'b1" if reset["active"] == "low" else "1'b0"
        lines.append(f"  logic {reset['port']} = {inactive};")
    for direction, width, name in ports:
        if name in clock_names or name in reset_names:
            continue
        declaration = f"logic {width} {name}" if width else f"logic {name}"
        if direction == "input":
            lines.append(f"  {declaration} = {idle_value(name)};")
        else:
            lines.append(f"  {declaration};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    lines.append("  // CONTROL OUTPUTS")
    lines.append("  bit checking = 1'b0;")
    lines.append("  int unknowns = 0;")
    lines.append("  int samples = 0;")
    lines.append(f"  bit reported [{len(controls)}];")
    lines.append("")
    lines.append("  task automatic sample();")
    lines.append("    samples++;")
    for index, name in enumerate(controls):
        lines.append(f"    if ($isunknown({name})) begin")
        lines.append("      unknowns++;")
        lines.append(f"      if (!reported[{index}]) $display(\"UNKNOWN %0t {name} = %b\", $realtime, {name});")
        lines.append(f"      reported[{index}] = 1'b1;")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    for name in clock_names:
        lines.append(f"  always @(negedge {name}) if (checking) sample();")
    lines.append("")

    # Every reset is asserted at once for 20 cycles of the slowest clock, and
    # outputs are judged from its tenth cycle, after the reset synchronizers
    # and the registered fan-out have passed it on. All resets are released
    # together on a falling edge of the first clock.
    lines.append("  // SEQUENCE")
    lines.append("  initial begin")
    lines.append("    $timeformat(-9, 3, \" ns\", 0);")
    lines.append(f"    repeat (2) @(posedge {slowest});")
    unknown_sum = " + ".join(f"int'($isunknown({name}))" for name in controls)
    lines.append(f"    $display(\"UNKNOWN BEFORE RESET %0d of {len(controls)}\", {unknown_sum});")
    for reset in resets:
        active = "1'b0" if reset["active"] == "low" else "1'b1"
        lines.append(f"    {reset['port']} = {active};")
    lines.append("    $display(\"RESET ASSERTED %0t\", $realtime);")
    lines.append(f"    repeat (10) @(posedge {slowest});")
    lines.append("    checking = 1'b1;")
    lines.append("    $display(\"CHECKED FROM %0t\", $realtime);")
    lines.append(f"    repeat (10) @(posedge {slowest});")
    lines.append(f"    @(negedge {first});")
    for reset in resets:
        inactive = "1'b1" if reset["active"] == "low" else "1'b0"
        lines.append(f"    {reset['port']} = {inactive};")
    lines.append("    $display(\"RESET RELEASED %0t\", $realtime);")
    lines.append(f"    repeat ({run_cycles}) @(posedge {first});")
    lines.append("    $display(\"CHECKED TO %0t, %0d samples, %0d unknown\", $realtime, samples, unknowns);")
    lines.append("    $display(\"TB DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", controls


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file, for example designs/dcp_top.json")
    parser.add_argument("--out", required=True, help="folder for the testbench, build and log")
    parser.add_argument("--rtl-root", default=str(ROOT), help="where the design's files are read from")
    parser.add_argument("--cycles", type=int, default=400, help="cycles of the first clock after release")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    started = time.time()
    design_path = Path(arguments.design)
    if not design_path.is_file():
        fail(f"no design file {design_path}")
    design = json.loads(design_path.read_text())
    top = design["top"]
    rtl_root = Path(arguments.rtl_root)
    sources = [rtl_root / name for name in design["files"]]
    sources += [ROOT / name for name in MACRO_MODELS]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        fail(f"missing files: {' '.join(missing)}")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not on PATH")

    clocks = design["clocks"]
    resets = [design["reset"]] + list(design.get("more_resets") or [])
    declaration = re.compile(r"^module\s+" + top + r"\b", re.M)
    top_source = next((source for source in sources if declaration.search(source.read_text())), None)
    if top_source is None:
        fail(f"no source holds module {top}")
    imports, ports = read_ports(top_source, top)
    port_names = {name for _, _, name in ports}
    for name in [clock["port"] for clock in clocks] + [reset["port"] for reset in resets]:
        if name not in port_names:
            fail(f"clock or reset {name} is not a port of {top}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    bench, controls = testbench(top, imports, ports, clocks, resets, arguments.cycles)
    if not controls:
        fail(f"no control outputs found on {top}")
    (out / "four_state_tb.sv").write_text(bench)
    (out / "clock_gate_model.v").write_text(CLOCK_GATE_MODEL)
    print(f"four_state: {top}, {len(controls)} control outputs: {' '.join(controls)}")
    print(f"four_state: resets {' '.join(reset['port'] for reset in resets)}, clocks "
          + " ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in clocks))

    # COMPILE
    # Icarus parses the RTL as written. Its "sorry" notes on constant
    # selects only widen sensitivity lists and are not errors.
    compile_log = out / "iverilog.log"
    command = ["iverilog", "-g2012", "-o", str(out / "four_state.vvp"), "-s", "four_state_tb",
               *map(str, sources), str(out / "clock_gate_model.v"), str(out / "four_state_tb.sv")]
    if run(command, compile_log, arguments.timeout) != 0:
        print(compile_log.read_text()[-3000:])
        fail(f"iverilog failed (log {compile_log})")

    # SIMULATE
    simulation_log = out / "vvp.log"
    code = run(["vvp", "-n", str(out / "four_state.vvp")], simulation_log, arguments.timeout)
    log = simulation_log.read_text()
    for line in log.splitlines():
        if line.startswith(("UNKNOWN", "RESET", "CHECKED")):
            print(f"  {line}")
    if code != 0:
        fail(f"vvp exited with {code} (log {simulation_log})")
    if "TB DONE" not in log:
        fail(f"simulation did not finish (log {simulation_log})")
    summary = re.search(r"CHECKED TO .*, (\d+) samples, (\d+) unknown", log)
    if not summary:
        fail(f"no summary line in {simulation_log}")
    samples, unknowns = int(summary.group(1)), int(summary.group(2))
    if samples == 0:
        fail("no cycle was checked")
    if unknowns:
        names = sorted(set(re.findall(r"^UNKNOWN [0-9.]+ ns (\w+) =", log, re.M)))
        fail(f"{top}: {unknowns} unknown samples on {' '.join(names)} (log {simulation_log})")
    print(f"FOUR-STATE PASS: {top}, {len(controls)} control outputs known in all {samples} samples "
          f"after reset acted ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
