#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_tb.py : chain trace and testbench for the scan shift simulation
# ----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as netlist

PARTITION = "element_partition"
TOP = "mistassini_dbf"

# Planned chain clocks by level
PLANNED_CLOCKS = {
  PARTITION: {0: "clk", 1: "clk"},
  TOP: {**{chain: "clk" for chain in range(10)}, 10: "ring_clk"},
}

SHIFT_HALF_PERIOD = 20
RING_CLOCK_OFFSET = 10


# ============================================================================
# Chain trace
# ============================================================================

def bus_index(ports, pin, offset):
  msb, lsb = ports.ranges.get(pin, (0, 0))
  return msb - offset if msb >= lsb else msb + offset


def clock_name(design, bit):
  if bit is None:
    return "unconnected"
  source, _ = design.source_of(bit, through_gates=True)
  return source[1] if source[0] == "port" else f"{source[0]} {source[1]}"


def trace_level(design, partition_chains=None):
  """Chains of one level, from each scan_out bit back to its scan_in bit"""
  chains = {}
  for port_bit in design.module.bits("scan_out"):
    index = re.search(r"\[(\d+)\]$", port_bit)
    chain = int(index.group(1)) if index else 0
    target = f"scan_in[{chain}]" if index else "scan_in"
    record = {"length": 0, "inverted": False, "flops": [], "clocks": set(), "problem": None, "last": None}
    chains[chain] = record
    bit = port_bit
    visited = set()
    while True:
      source, inverted = design.source_of(bit)
      record["inverted"] ^= inverted
      if source[0] == "port":
        if source[1] != target:
          record["problem"] = f"reaches port {source[1]}, not {target}"
        break
      if source[0] != "cell":
        record["problem"] = f"{source[0]} net {source[1]}"
        break
      _, instance, pin, offset = source
      name = netlist.display(instance)
      if instance in visited:
        record["problem"] = f"loops at {name}"
        break
      visited.add(instance)
      cell, pins = design.instances[instance]

      # scan flop of this level
      if netlist.FLOP_TYPE.match(cell) and pin in ("Q", "Q_N") and "SCD" in pins:
        record["inverted"] ^= pin == "Q_N"
        record["length"] += 1
        record["flops"].append(name)
        record["last"] = record["last"] or name
        record["clocks"].add(clock_name(design, design.pin_bit(instance, "CLK")))
        bit = design.pin_bit(instance, "SCD")
        if bit is None or bit.startswith("1'b"):
          record["problem"] = f"{name}.SCD is {'tied to ' + bit if bit else 'open'}"
          break
        continue

      # chain through a partition
      if partition_chains is not None and pin == "scan_out":
        ports = design.library[cell]
        inner_chain = bus_index(ports, "scan_out", offset)
        inner = partition_chains.get(inner_chain)
        if inner is None or f"scan_in[{inner_chain}]" not in ports.bits("scan_in"):
          record["problem"] = f"{name} has no chain {inner_chain}"
          break
        if inner["problem"]:
          record["problem"] = f"{name}: {inner['problem']}"
          break
        record["length"] += inner["length"]
        record["inverted"] ^= inner["inverted"]
        record["flops"].extend(f"{name}/{flop}" for flop in inner["flops"])
        record["last"] = record["last"] or f"{name}/{inner['last']}"
        for clock in inner["clocks"]:
          record["clocks"].add(clock_name(design, design.pin_bit(instance, clock)))
        bit = design.pin_bit(instance, "scan_in", ports.bits("scan_in").index(f"scan_in[{inner_chain}]"))
        continue

      record["problem"] = f"reaches {cell} {name} pin {pin}"
      break
  return chains


def check_structure(level, chains, design, partition_flops_off, report_lengths):
  problems = []
  planned = PLANNED_CLOCKS[level]
  if sorted(chains) != sorted(planned):
    problems.append(f"{len(chains)} chains at scan_out, {len(planned)} planned")
  for chain, record in sorted(chains.items()):
    if record["problem"]:
      problems.append(f"chain {chain} is broken: {record['problem']}")
      continue
    clocks = sorted(record["clocks"])
    record["clock"] = clocks[0] if len(clocks) == 1 else "+".join(clocks)
    if len(clocks) != 1:
      problems.append(f"chain {chain} mixes clocks: {', '.join(clocks)}")
    elif planned.get(chain) and clocks[0] != planned[chain]:
      problems.append(f"chain {chain} is clocked by {clocks[0]}, planned {planned[chain]}")
    # A synchronizer's first stage may feed only its own second stage
    for position, name in enumerate(record["flops"]):
      if "stage1" not in name:
        continue
      if position == 0:
        problems.append(f"chain {chain} ends on a synchronizer's first stage {name}")
      elif record["flops"][position - 1] != name.replace("stage1", "stage2"):
        problems.append(f"chain {chain}: synchronizer first stage {name} feeds {record['flops'][position - 1]}")
    if chain in report_lengths and report_lengths[chain] != record["length"]:
      problems.append(f"chain {chain} has {record['length']} flops, the placement report "
                      f"{report_lengths[chain]}")
  on_chains = set()
  for record in chains.values():
    on_chains.update(record["flops"])
  off = [netlist.display(name) for name in design.flops() if netlist.display(name) not in on_chains]
  if off:
    problems.append(f"{len(off)} flops are on no traced chain, first {off[0]}")
  if partition_flops_off:
    problems.append(f"{partition_flops_off} flops of {PARTITION} are on no traced chain")
  return problems


def read_report(path):
  lengths = {}
  if path and os.path.isfile(path):
    with open(path) as handle:
      for line in handle:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
          lengths[int(fields[0])] = int(fields[2])
  return lengths


# ============================================================================
# Testbench
# ============================================================================

def write_testbench(path, module, chains, bits):
  clocks = {"clk": "edges_clk", "ring_clk": "edges_ring"}
  held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
  lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
  ports = [port for port in module.ports if module.direction[port] != "inout"]

  for port in ports:
    span = module.ranges.get(port)
    width = f"[{span[0]}:{span[1]}] " if span else ""
    if module.direction[port] == "input":
      lines.append(f"  reg {width}{port} = {held.get(port, 0)};")
    else:
      lines.append(f"  wire {width}{port};")
  lines.append("")
  lines.append("  integer edges_clk = 0;")
  lines.append("  integer edges_ring = 0;")
  lines.append("  integer results;")
  lines.append("")

  # Bit t of a pattern is shifted in at rising edge t + 1
  for chain, record in sorted(chains.items()):
    generator = random.Random(1000 + chain)
    record["pattern"] = "".join(str(generator.randint(0, 1)) for _ in range(bits))
    lines.append(f"  reg [{bits - 1}:0] pattern_{chain} = {bits}'b{record['pattern'][::-1]};")
    lines.append(f"  reg [{bits}:0] capture_{chain};")
  lines.append("")

  connections = ",\n".join(f"    .{port}({port})" for port in ports)
  lines.append(f"  {module.name} dut (\n{connections}\n  );")
  lines.append("")

  lines.append("  // shift clocks")
  lines.append(f"  always #{SHIFT_HALF_PERIOD} clk = !clk;")
  if "ring_clk" in module.direction:
    lines.append("  initial begin")
    lines.append(f"    #{RING_CLOCK_OFFSET};")
    lines.append(f"    forever #{SHIFT_HALF_PERIOD} ring_clk = !ring_clk;")
    lines.append("  end")
  lines.append("")
  lines.append("  always @(posedge clk) edges_clk = edges_clk + 1;")
  if "ring_clk" in module.direction:
    lines.append("  always @(posedge ring_clk) edges_ring = edges_ring + 1;")
  lines.append("")

  scan_in = module.bits("scan_in")
  single = len(scan_in) == 1 and "[" not in scan_in[0]
  lines.append("  initial begin")
  for chain in sorted(chains):
    target = "scan_in" if single else f"scan_in[{chain}]"
    lines.append(f"    {target} = pattern_{chain}[0];")
  lines.append("  end")
  lines.append("")

  # Capture just before the input moves, at the falling edge of the chain's clock
  for clock, counter in clocks.items():
    members = [chain for chain, record in sorted(chains.items()) if record["sim_clock"] == clock]
    if not members:
      continue
    lines.append(f"  always @(negedge {clock}) begin")
    lines.append(f"    if ({counter} <= {bits}) begin")
    for chain in members:
      source = "scan_out" if single else f"scan_out[{chain}]"
      target = "scan_in" if single else f"scan_in[{chain}]"
      lines.append(f"      capture_{chain}[{counter}] = {source};")
      lines.append(f"      if ({counter} < {bits}) {target} = pattern_{chain}[{counter}];")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

  lines.append("  initial begin")
  lines.append(f"    wait (edges_clk > {bits}{' && edges_ring > ' + str(bits) if 'ring_clk' in module.direction else ''});")
  lines.append(f"    #{2 * SHIFT_HALF_PERIOD};")
  lines.append('    results = $fopen("capture.txt", "w");')
  for chain in sorted(chains):
    lines.append(f'    $fdisplay(results, "{chain} %b", capture_{chain});')
  lines.append("    $fclose(results);")
  lines.append('    $timeformat(-9, 0, " ns", 0);')
  lines.append('    $display("shift done at %0t", $time);')
  lines.append("    $finish;")
  lines.append("  end")
  lines.append("")
  lines.append("endmodule")
  with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")


# ============================================================================
# Commands
# ============================================================================

def prepare(args):
  os.makedirs(args.work, exist_ok=True)
  files = [args.netlist] + ([args.partition_netlist] if args.level == TOP else [])
  try:
    modules, library, srams = netlist.load_design(files, args.level)
    partition_chains = None
    partition_off = 0
    if args.level == TOP:
      if PARTITION not in modules:
        netlist.fail(f"{args.partition_netlist} holds no module {PARTITION}")
      inner = netlist.Design(modules[PARTITION], library)
      partition_chains = trace_level(inner)
      on_chains = set()
      for record in partition_chains.values():
        on_chains.update(record["flops"])
      partition_off = sum(1 for name in inner.flops() if netlist.display(name) not in on_chains)
    design = netlist.Design(modules[args.level], library)
    chains = trace_level(design, partition_chains)
  except netlist.NetlistError as error:
    netlist.fail(str(error))

  report_lengths = read_report(args.report)
  problems = check_structure(args.level, chains, design, partition_off, report_lengths)
  for problem in problems:
    print(f"trace: {problem}")

  # A broken chain is still shifted, with its length from the placement report
  for chain, record in chains.items():
    if record["problem"] or "clock" not in record:
      record["length"] = report_lengths.get(chain, 0)
      record["clock"] = PLANNED_CLOCKS[args.level].get(chain, "clk")
    record["sim_clock"] = record["clock"] if record["clock"] in ("clk", "ring_clk") else "clk"

  longest = max(record["length"] for record in chains.values())
  bits = longest + args.extra
  write_testbench(os.path.join(args.work, "scan_shift_tb.v"), modules[args.level], chains, bits)

  netlist.write_sources(files, args.work, library, srams, os.path.join(args.work, "scan_shift_tb.v"),
                        netlist.supply_ports(modules))

  state = {"level": args.level, "bits": bits, "problems": problems, "chains": {}}
  for chain, record in chains.items():
    state["chains"][chain] = {key: record[key] for key in ("length", "inverted", "clock", "problem", "pattern", "last")}
  with open(os.path.join(args.work, "chains.json"), "w") as handle:
    json.dump(state, handle, indent=1)
  print(f"chains traced: {len(chains)}, pattern of {bits} bits")


def best_lag(capture, pattern, bits):
  """Delay at which a chain's output repeats the pattern, if any"""
  for lag in range(1, bits + 1):
    compared = [(capture[edge], pattern[edge - lag]) for edge in range(lag, bits + 1) if capture[edge] in "01"]
    if len(compared) >= 32 and all(out == str(expected) for out, expected in compared):
      return lag
  return None


def check(args):
  with open(os.path.join(args.work, "chains.json")) as handle:
    state = json.load(handle)
  captures = {}
  path = os.path.join(args.work, "capture.txt")
  if os.path.isfile(path):
    with open(path) as handle:
      for line in handle:
        chain, text = line.split()
        captures[chain] = text[::-1].lower()
  bits = state["bits"]

  failed = bool(state["problems"])
  print(f"{'chain':<6} {'clock':<9} {'length':>6} {'compared':>8}  result")
  for chain, record in sorted(state["chains"].items(), key=lambda item: int(item[0])):
    length = record["length"]
    pattern = record["pattern"]
    capture = captures.get(chain)
    compared = 0
    mismatches = 0
    unknown = 0
    first = None
    if capture is not None and length > 0:
      for edge in range(length, bits + 1):
        expected = int(pattern[edge - length]) ^ int(record["inverted"])
        out = capture[edge]
        compared += 1
        if out not in "01":
          unknown += 1
        elif int(out) != expected:
          mismatches += 1
        if out != str(expected) and first is None:
          first = edge - length
    if capture is None:
      result = "FAIL: no output captured"
    elif length == 0:
      result = "FAIL: length unknown"
    elif mismatches or unknown:
      result = f"FAIL: {mismatches} mismatches, {unknown} unknown, first at pattern bit {first}"
      lag = best_lag(capture, pattern, bits)
      if lag is not None:
        result += f"; output follows the pattern {lag} cycles late"
    else:
      result = "pass, inverting" if record["inverted"] else "pass"
    if record["problem"]:
      result = f"FAIL: broken, {record['problem']}; shift {result}"
    failed |= not result.startswith("pass")
    print(f"{chain:<6} {record['clock']:<9} {length:>6} {compared:>8}  {result}")
  if state["problems"]:
    print(f"structure: {len(state['problems'])} problems (lines starting 'trace:')")
  print("scan shift " + ("FAILED" if failed else "passed"))
  return 1 if failed else 0


def plant(args):
  """Netlist copy with one fault on the middle flop of a chain"""
  try:
    modules, library, _ = netlist.load_design([args.netlist], PARTITION)
    design = netlist.Design(modules[PARTITION], library)
    chains = trace_level(design)
    record = chains[args.chain]
    if record["problem"] or not record["flops"]:
      netlist.fail(f"chain {args.chain} of {args.netlist} is already broken")
    name = record["flops"][len(record["flops"]) // 2]
    instance = next(key for key in design.instances if netlist.display(key) == name)
    pin, net = {"break": ("SCD", "1'b0"), "hold": ("RESET_B", "1'b0")}[args.fault]
    netlist.rewire(args.netlist, args.out, instance, pin, net)
  except netlist.NetlistError as error:
    netlist.fail(str(error))

  # Chain lengths of the good netlist, in the placement report's format
  with open(args.report_out, "w") as handle:
    handle.write(f"{'chain':<6} {'clock':<10} {'flops':>6}  last flop\n")
    for chain, traced in sorted(chains.items()):
      handle.write(f"{chain:<6} {'-':<10} {traced['length']:>6}  {traced['last']}\n")
  print(f"chain {args.chain}: {name}.{pin} tied to {net} in {args.out}")


def main():
  parser = argparse.ArgumentParser()
  commands = parser.add_subparsers(dest="command", required=True)
  first = commands.add_parser("prepare")
  first.add_argument("--level", required=True, choices=[PARTITION, TOP])
  first.add_argument("--netlist", required=True)
  first.add_argument("--partition-netlist")
  first.add_argument("--report")
  first.add_argument("--extra", type=int, default=128)
  first.add_argument("--work", required=True)
  second = commands.add_parser("check")
  second.add_argument("--work", required=True)
  third = commands.add_parser("plant")
  third.add_argument("--netlist", required=True)
  third.add_argument("--chain", type=int, required=True)
  third.add_argument("--fault", required=True, choices=["break", "hold"])
  third.add_argument("--out", required=True)
  third.add_argument("--report-out", required=True)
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
