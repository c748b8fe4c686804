#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_tb.py : testbench and result check for the reset simulation
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as netlist

PARTITION = "element_partition"
TOP = "mistassini_dbf"

# Control outputs, which must be known from the fall of the resets on
CONTROL_OUTPUTS = {
  PARTITION: ["elem_valid", "tap_valid", "cfg_rvalid"],
  TOP: ["elem_valid", "ring_out_valid"],
}

# ============================================================================
# Sequence (ns)
# ============================================================================

CLOCK_PERIOD = {"clk": 7.407, "ring_clk": 50.0}
POWER_UP_SAMPLE = 95.0
RESET_ASSERT = 102.0
ASSERT_SAMPLE = 102.8
RESET_RELEASE = {"rst_n": 520.0, "ring_rst_n": 540.0}
CHECK_START = 520.0
CHECK_END = 3000.0


def write_testbench(path, module, controls):
  ports = [port for port in module.ports if module.direction[port] != "inout"]
  lines = ["`timescale 1ns/1ps", "", "module reset_tb;", ""]
  for port in ports:
    span = module.ranges.get(port)
    width = f"[{span[0]}:{span[1]}] " if span else ""
    if module.direction[port] == "input":
      value = 1 if port in RESET_RELEASE else 0
      lines.append(f"  reg {width}{port} = {value};")
    else:
      lines.append(f"  wire {width}{port};")
  lines.append("")
  lines.append("  integer results;")
  lines.append("  reg checking = 0;")
  for index, bit in enumerate(controls):
    lines.append(f"  real first_unknown_{index} = -1.0;")
    lines.append(f"  reg power_up_{index}, asserted_{index};")
  lines.append("")

  connections = ",\n".join(f"    .{port}({port})" for port in ports)
  lines.append(f"  {module.name} dut (\n{connections}\n  );")
  lines.append("")

  lines.append("  // functional clocks")
  for clock, period in CLOCK_PERIOD.items():
    if clock in module.direction:
      lines.append(f"  always #{period / 2:.4f} {clock} = !{clock};")
  lines.append("")

  # The resets are asserted after a first stretch with every flop unknown,
  # and fall and rise between clock edges. The sample after the fall comes
  # before the next rising edge, so it sees the asynchronous clear alone.
  lines.append("  initial begin")
  lines.append(f"    #{POWER_UP_SAMPLE:.3f};")
  for index, bit in enumerate(controls):
    lines.append(f"    power_up_{index} = {bit};")
  lines.append(f"    #{RESET_ASSERT - POWER_UP_SAMPLE:.3f};")
  for reset in RESET_RELEASE:
    if reset in module.direction:
      lines.append(f"    {reset} = 0;")
  lines.append(f"    #{ASSERT_SAMPLE - RESET_ASSERT:.3f};")
  for index, bit in enumerate(controls):
    lines.append(f"    asserted_{index} = {bit};")
  events = [(time, f"{reset} = 1;") for reset, time in RESET_RELEASE.items() if reset in module.direction]
  events += [(CHECK_START, "checking = 1;"), (CHECK_END, "checking = 0;")]
  elapsed = ASSERT_SAMPLE
  for time, action in sorted(events):
    if time > elapsed:
      lines.append(f"    #{time - elapsed:.3f};")
    lines.append(f"    {action}")
    elapsed = time
  lines.append('    results = $fopen("reset_result.txt", "w");')
  for index, bit in enumerate(controls):
    lines.append(f'    $fdisplay(results, "control {bit} %b %b %b %0.3f", power_up_{index}, '
                 f'asserted_{index}, {bit}, first_unknown_{index});')
  for port in ports:
    if module.direction[port] == "output":
      lines.append(f'    $fdisplay(results, "output {port} %b", {port});')
  lines.append("    $fclose(results);")
  lines.append("    $finish;")
  lines.append("  end")
  lines.append("")

  # Every control bit is sampled at each edge of both clocks in the window
  events = " or ".join(f"{edge} {clock}" for clock in CLOCK_PERIOD if clock in module.direction
                       for edge in ("posedge", "negedge"))
  lines.append(f"  always @({events}) begin")
  lines.append("    #0.5;")
  lines.append("    if (checking) begin")
  for index, bit in enumerate(controls):
    lines.append(f"      if ((^{bit} === 1'bx) && first_unknown_{index} < 0.0) first_unknown_{index} = $realtime;")
  lines.append("    end")
  lines.append("  end")
  lines.append("")
  lines.append("endmodule")
  with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")


def prepare(args):
  os.makedirs(args.work, exist_ok=True)
  files = [args.netlist] + ([args.partition_netlist] if args.level == TOP else [])
  try:
    modules, library, srams = netlist.load_design(files, args.level)
  except netlist.NetlistError as error:
    netlist.fail(str(error))
  module = modules[args.level]
  controls = []
  for name in CONTROL_OUTPUTS[args.level]:
    if module.direction.get(name) != "output":
      netlist.fail(f"{args.level} has no output {name}")
    controls.extend(module.bits(name))
  write_testbench(os.path.join(args.work, "reset_tb.v"), module, controls)

  netlist.write_sources(files, args.work, library, srams, os.path.join(args.work, "reset_tb.v"),
                        netlist.supply_ports(modules))
  with open(os.path.join(args.work, "outputs.json"), "w") as handle:
    json.dump({"level": args.level, "controls": controls}, handle)
  print("control outputs: " + ", ".join(controls))
  print(f"resets asserted at {RESET_ASSERT:g} ns and released at "
        + ", ".join(f"{time:g} ns ({reset})" for reset, time in RESET_RELEASE.items() if reset in module.direction))
  print(f"control outputs sampled at {POWER_UP_SAMPLE:g} ns (power-up), {ASSERT_SAMPLE:g} ns (in reset, "
        f"before the next clock edge) and 0.5 ns after every clock edge from {CHECK_START:g} ns (first "
        f"release) to {CHECK_END:g} ns")


def check(args):
  with open(os.path.join(args.work, "outputs.json")) as handle:
    state = json.load(handle)
  path = os.path.join(args.work, "reset_result.txt")
  if not os.path.isfile(path):
    print("FAIL: the simulation wrote no result")
    return 1
  controls = {}
  others = []
  with open(path) as handle:
    for line in handle:
      fields = line.split()
      if fields[0] == "control":
        controls[fields[1]] = (fields[2], fields[3], fields[4], float(fields[5]))
      elif fields[0] == "output":
        unknown = sum(1 for bit in fields[2].lower() if bit in "xz")
        if unknown:
          others.append(f"{fields[1]} ({unknown} of {len(fields[2])} bits)")

  failed = False
  print(f"{'control output':<16} {'power-up':>8} {'in reset':>8} {'end':>8}  result")
  for bit in state["controls"]:
    if bit not in controls:
      print(f"{bit:<16} {'-':>8} {'-':>8} {'-':>8}  FAIL: not reported")
      failed = True
      continue
    power_up, asserted, final, first = controls[bit]
    problems = []
    if asserted.lower() in ("x", "z"):
      problems.append("unknown after the resets fell")
    if first >= 0.0:
      problems.append(f"unknown from release on, first at {first:.3f} ns")
    elif final.lower() in ("x", "z"):
      problems.append("unknown at the end")
    result = "FAIL: " + "; ".join(problems) if problems else "pass"
    failed |= bool(problems)
    print(f"{bit:<16} {power_up:>8} {asserted:>8} {final:>8}  {result}")
  if others:
    print("outputs with unknown bits at the end: " + ", ".join(others))
  else:
    print("outputs with unknown bits at the end: none")
  print("reset simulation " + ("FAILED" if failed else "passed"))
  return 1 if failed else 0


def plant(args):
  """Netlist copy with one fault behind one output"""
  try:
    modules, library, _ = netlist.load_design([args.netlist], args.level)
    design = netlist.Design(modules[args.level], library)
    if args.fault == "reset":
      source, _ = design.source_of(args.output)
      if source[0] != "cell" or not netlist.FLOP_TYPE.match(design.instances[source[1]][0]):
        netlist.fail(f"{args.output} is not driven by a flop through buffers")
      instance, pin, net = source[1], "RESET_B", "1'b1"
    else:
      driver = design.driver.get(design.find(args.output))
      if driver is None or driver[0] == "":
        netlist.fail(f"{args.output} has no cell driving it")
      instance, pin, net = driver[0], driver[1], ""
    netlist.rewire(args.netlist, args.out, instance, pin, net)
  except netlist.NetlistError as error:
    netlist.fail(str(error))
  print(f"{netlist.display(instance)}.{pin} {'tied to ' + net if net else 'left open'} in {args.out}")


def main():
  parser = argparse.ArgumentParser()
  commands = parser.add_subparsers(dest="command", required=True)
  first = commands.add_parser("prepare")
  first.add_argument("--level", required=True, choices=[PARTITION, TOP])
  first.add_argument("--netlist", required=True)
  first.add_argument("--partition-netlist")
  first.add_argument("--work", required=True)
  second = commands.add_parser("check")
  second.add_argument("--work", required=True)
  third = commands.add_parser("plant")
  third.add_argument("--level", required=True, choices=[PARTITION, TOP])
  third.add_argument("--netlist", required=True)
  third.add_argument("--output", required=True)
  third.add_argument("--fault", required=True, choices=["reset", "float"])
  third.add_argument("--out", required=True)
  args = parser.parse_args()
  if args.command == "prepare":
    prepare(args)
    return 0
  if args.command == "plant":
    plant(args)
    return 0
  return check(args)


if __name__ == "__main__":
  sys.exit(main())
