# ----------------------------------------------------------------------------
# sim_netlist.py : gate-level netlist reader for the netlist simulations
# ----------------------------------------------------------------------------

import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CELL_MODELS = [os.path.join(CELL_DIR, "sg13g2_udp.v"), os.path.join(CELL_DIR, "sg13g2_stdcell.v")]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

FLOP_TYPE = re.compile(r"sg13g2_s?df\w+$")
BUFFER_TYPE = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_TYPE = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE_TYPE = re.compile(r"sg13g2_s?lgcp_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}:;,.=\#`])
""", re.S | re.X)


class NetlistError(Exception):
  pass


def display(name):
  """Net or instance name as a person reads it"""
  return name[1:] if name.startswith("\\") else name


def tokenize(text, path):
  tokens = []
  position = 0
  for match in TOKEN.finditer(text):
    if match.start() != position:
      line = text.count("\n", 0, position) + 1
      raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
    position = match.end()
    kind = match.lastgroup
    if kind == "space":
      continue
    tokens.append((kind, match.group(kind)))
  if position != len(text):
    raise NetlistError(f"{path}: cannot read the end of the file")
  return tokens


def constant_bits(literal):
  literal = literal.replace(" ", "").replace("_", "")
  width, value = literal.split("'")
  base = value[0].lower() if value[0] not in "sS" else value[1].lower()
  digits = value[1:] if value[0] not in "sS" else value[2:]
  step = {"b": 1, "o": 3, "h": 4}.get(base)
  if step is None:
    number = int(digits)
    bits = bin(number)[2:]
  else:
    bits = ""
    for digit in digits.lower():
      if digit in "xz?":
        bits += ("z" if digit in "z?" else "x") * step
      else:
        bits += format(int(digit, 16), f"0{step}b")
  width = int(width) if width else max(len(bits), 32)
  bits = bits.rjust(width, "0")[-width:]
  return [f"1'b{bit}" for bit in bits]


class Module:
  def __init__(self, name):
    self.name = name
    self.ports = []
    self.direction = {}
    self.ranges = {}
    self.instances = []
    self.assigns = []

  def bits(self, name):
    """Bits of a whole net or port, MSB first"""
    if name in self.ranges:
      msb, lsb = self.ranges[name]
      step = -1 if msb >= lsb else 1
      return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]

  def port_bits(self, direction):
    result = []
    for port in self.ports:
      if self.direction[port] == direction:
        result.extend(self.bits(port))
    return result


class Parser:
  def __init__(self, tokens, path):
    self.tokens = tokens
    self.index = 0
    self.path = path

  def peek(self, offset=0):
    position = self.index + offset
    return self.tokens[position] if position < len(self.tokens) else (None, None)

  def take(self, value=None):
    token = self.peek()
    if token[0] is None:
      raise NetlistError(f"{self.path}: unexpected end of file")
    if value is not None and token[1] != value:
      raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}' near token {self.index}")
    self.index += 1
    return token

  def skip_statement(self):
    while self.take()[1] != ";":
      pass

  def range(self):
    self.take("[")
    msb = int(self.take()[1])
    self.take(":")
    lsb = int(self.take()[1])
    self.take("]")
    return msb, lsb

  def modules(self):
    result = {}
    while self.peek()[0] is not None:
      kind, value = self.take()
      if value == "module":
        module = self.module()
        result[module.name] = module
      elif value == "`":
        self.take()
    return result

  def module(self):
    module = Module(self.take()[1])
    if self.peek()[1] == "(":
      self.take("(")
      while self.peek()[1] != ")":
        kind, value = self.take()
        if kind in ("ident", "escaped"):
          module.ports.append(value)
      self.take(")")
    self.take(";")
    while True:
      kind, value = self.peek()
      if value == "endmodule":
        self.take()
        return module
      if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
        self.declaration(module)
      elif value == "assign":
        self.take()
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        module.assigns.append((left, right))
      elif kind in ("ident", "escaped"):
        self.instance(module)
      else:
        self.skip_statement()

  def declaration(self, module):
    keyword = self.take()[1]
    while self.peek()[1] in ("wire", "reg", "signed"):
      self.take()
    span = self.range() if self.peek()[1] == "[" else None
    while True:
      kind, name = self.take()
      if span is not None:
        module.ranges[name] = span
      if keyword in ("input", "output", "inout"):
        module.direction[name] = keyword
      separator = self.take()[1]
      if separator == ";":
        return
      if separator != ",":
        raise NetlistError(f"{self.path}: bad declaration of {name} in {module.name}")

  def instance(self, module):
    cell = self.take()[1]
    if self.peek()[1] == "#":
      raise NetlistError(f"{self.path}: parameters on {cell} are not expected in a netlist")
    name = self.take()[1]
    pins = {}
    self.take("(")
    while self.peek()[1] != ")":
      if self.peek()[1] == ",":
        self.take()
        continue
      self.take(".")
      pin = self.take()[1]
      self.take("(")
      pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
      self.take(")")
    self.take(")")
    self.take(";")
    module.instances.append((cell, name, pins))

  def expression(self, module):
    kind, value = self.take()
    if value == "{":
      if self.peek()[0] == "number" and self.peek(1)[1] == "{":
        count = int(self.take()[1])
        inner = self.expression(module)
        self.take("}")
        return inner * count
      bits = self.expression(module)
      while self.peek()[1] == ",":
        self.take()
        bits += self.expression(module)
      self.take("}")
      return bits
    if kind == "based":
      return constant_bits(value)
    if kind == "number":
      return constant_bits(f"32'd{value}")
    if kind in ("ident", "escaped"):
      if self.peek()[1] == "[":
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
          self.take()
          low = int(self.take()[1])
          self.take("]")
          step = -1 if high >= low else 1
          return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]
      return module.bits(value)
    raise NetlistError(f"{self.path}: unexpected '{value}' in a connection in {module.name}")


def read_modules(path):
  with open(path) as handle:
    text = handle.read()
  return Parser(tokenize(text, path), path).modules()


def read_model_ports(paths):
  """Port directions and widths of the kit's cell and SRAM models"""
  header = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", re.M)
  models = {}
  for path in paths:
    with open(path) as handle:
      text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
      name, port_list, body = match.groups()
      module = Module(name)
      module.ports = [port.strip() for port in port_list.replace("\n", " ").split(",") if port.strip()]
      for declaration in header.finditer(body):
        direction, span, msb, lsb, names = declaration.groups()
        for port in names.split(","):
          port = port.strip()
          if not port:
            continue
          module.direction[port] = direction
          if span:
            module.ranges[port] = (int(msb), int(lsb))
      models[name] = module
  return models


def model_files(srams):
  """Kit models to compile, SRAM cores ahead of their wrappers"""
  cores = [os.path.join(SRAM_DIR, name) for name in SRAM_CORES] if srams else []
  return CELL_MODELS + cores + srams


def sram_models(modules):
  """SRAM model files that a set of netlist modules instantiates"""
  files = []
  for module in modules.values():
    for cell, _, _ in module.instances:
      path = os.path.join(SRAM_DIR, cell + ".v")
      if cell.startswith("RM_IHPSG13_") and path not in files:
        files.append(path)
  return files


class Design:
  """One level of the netlist, with the driver of each net bit"""

  def __init__(self, module, library):
    self.module = module
    self.library = library
    self.alias = {}
    for left, right in module.assigns:
      for target, source in zip(left, right):
        target, source = self.find(target), self.find(source)
        if target != source:
          self.alias[target] = source
    self.driver = {}
    self.instances = {}
    for cell, name, pins in module.instances:
      self.instances[name] = (cell, pins)
      ports = library.get(cell)
      if ports is None:
        raise NetlistError(f"no model or netlist for cell {cell} (instance {display(name)})")
      for pin, bits in pins.items():
        if ports.direction.get(pin) != "output":
          continue
        expected = len(ports.bits(pin))
        if len(bits) != expected:
          raise NetlistError(f"{display(name)}.{pin} has {len(bits)} bits, {cell} has {expected}")
        for offset, bit in enumerate(bits):
          self.driver[self.find(bit)] = (name, pin, offset)
    for bit in module.port_bits("input"):
      self.driver[self.find(bit)] = ("", bit, 0)

  def find(self, bit):
    while bit in self.alias:
      bit = self.alias[bit]
    return bit

  def pin_bit(self, instance, pin, offset=0):
    cell, pins = self.instances[instance]
    bits = pins.get(pin) or []
    return self.find(bits[offset]) if offset < len(bits) else None

  def flops(self):
    return [name for name, (cell, _) in self.instances.items() if FLOP_TYPE.match(cell)]

  def source_of(self, bit, through_gates=False):
    """Port or cell that drives a net, through buffers (and clock gates)"""
    inverted = False
    seen = set()
    while bit is not None and bit not in seen:
      seen.add(bit)
      found = self.driver.get(self.find(bit))
      if found is None:
        return ("undriven", display(bit)), inverted
      instance, pin, offset = found
      if instance == "":
        return ("port", pin), inverted
      cell = self.instances[instance][0]
      if BUFFER_TYPE.match(cell):
        bit = self.pin_bit(instance, "A")
      elif INVERTER_TYPE.match(cell):
        inverted = not inverted
        bit = self.pin_bit(instance, "A")
      elif through_gates and CLOCK_GATE_TYPE.match(cell):
        bit = self.pin_bit(instance, "CLK")
      else:
        return ("cell", instance, pin, offset), inverted
    return ("loop", display(bit or "")), inverted


def load_design(paths, top):
  """Modules of one or more netlist files, and the library around them"""
  modules = {}
  for path in paths:
    modules.update(read_modules(path))
  if top not in modules:
    raise NetlistError(f"module {top} is not in {', '.join(paths)}")
  srams = sram_models(modules)
  for path in srams:
    if not os.path.isfile(path):
      raise NetlistError(f"missing SRAM model {path}")
  library = read_model_ports(CELL_MODELS + srams)
  for name, module in modules.items():
    library[name] = module
  return modules, library, srams


# Icarus evaluates the clock tree's buffers in zero time, one after another,
# so a flop deeper in the tree can take its neighbour's new Q at the same
# edge and a shifted bit is lost. A small clock-to-Q delay in a wrapper
# around each kit flop puts every capture ahead of every change.
def flop_wrappers(cells, library, path):
  lines = ["`timescale 1ns/1ps", "", "`ifndef CLOCK_TO_Q", "`define CLOCK_TO_Q 0.1", "`endif", ""]
  for cell in sorted(cells):
    model = library[cell]
    outputs = [port for port in model.ports if model.direction[port] == "output"]
    inputs = [port for port in model.ports if model.direction[port] == "input"]
    lines.append(f"module sim_{cell} ({', '.join(model.ports)});")
    lines.append(f"  output {', '.join(outputs)};")
    lines.append(f"  input {', '.join(inputs)};")
    lines.append(f"  wire {', '.join('cell_' + port for port in outputs)};")
    connections = [f".{port}(cell_{port})" for port in outputs] + [f".{port}({port})" for port in inputs]
    lines.append(f"  {cell} kit_cell ({', '.join(connections)});")
    for port in outputs:
      lines.append(f"  buf #(`CLOCK_TO_Q) delay_{port} ({port}, cell_{port});")
    lines.append("endmodule")
    lines.append("")
  with open(path, "w") as handle:
    handle.write("\n".join(lines))


def supply_ports(modules):
  return sorted({port for module in modules.values() for port in module.ports
                 if module.direction.get(port) == "inout"})


def simulation_copy(source, target, library, supplies=()):
  """Copy of a netlist whose flops are the delayed wrappers"""
  with open(source) as handle:
    text = handle.read()
  used = set()

  def rename(match):
    cell = match.group(2)
    if cell not in library:
      return match.group(0)
    used.add(cell)
    return f"{match.group(1)}sim_{cell}{match.group(3)}"

  text = re.sub(r"(?m)^(\s*)(sg13g2_s?df\w+)(\s)", rename, text)

  # The kit's models have no supply pins, so supply ports and the pins on
  # them are left out of a netlist written with them.
  for supply in supplies:
    name = re.escape(supply)
    pin = r"\.(?:\\\S+|\w+)\s*\(\s*" + name + r"\s*\)"
    text = re.sub(r",\s*" + pin, "", text)
    text = re.sub(pin + r"\s*,?", "", text)
    text = re.sub(r"(?m)^\s*inout\s+" + name + r"\s*;\n", "", text)

    def header(match):
      ports = re.sub(r"\s*\b" + name + r"\b\s*,?", "", match.group(2)).rstrip(", \n")
      return f"{match.group(1)}{ports});"

    text = re.sub(r"(?m)^(module\s+\S+\s*\()([^;]*?)\)\s*;", header, text)
  with open(target, "w") as handle:
    handle.write(text)
  return used


def write_sources(files, work, library, srams, testbench, supplies=()):
  """Simulation copies of the netlists, flop wrappers and the file list"""
  cells = set()
  copies = []
  for path in files:
    folder = os.path.basename(os.path.dirname(os.path.abspath(path)))
    copy = os.path.join(work, f"{folder}_{os.path.basename(path)}")
    cells |= simulation_copy(path, copy, library, supplies)
    copies.append(copy)
  wrappers = os.path.join(work, "flop_wrappers.v")
  flop_wrappers(cells, library, wrappers)
  with open(os.path.join(work, "sources.f"), "w") as handle:
    for path in model_files(srams) + [wrappers] + copies + [testbench]:
      handle.write(path + "\n")


def rewire(source, target, instance, pin, net):
  """Copy of a netlist with one pin of one instance moved to another net"""
  with open(source) as handle:
    text = handle.read()
  match = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(", text)
  if match is None:
    raise NetlistError(f"no instance {display(instance)} in {source}")
  end = text.index(";", match.end())
  statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", text[match.end():end])
  if count != 1:
    raise NetlistError(f"{display(instance)} has no pin {pin} in {source}")
  with open(target, "w") as handle:
    handle.write(text[:match.end()] + statement + text[end:])


def fail(message):
  print(f"error: {message}", file=sys.stderr)
  sys.exit(2)
