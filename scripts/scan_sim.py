import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

LEVELS = ("sch_port", "sch_top")
PARTITION = "sch_port"
PARTITIONS = 8
CHAIN_LIMIT = 400
SCAN_PERIOD_NS = 10

LIBERTY_FILES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                 "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                 "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]

WRITE_TCL = """\
read_db {database}
write_verilog {netlist}

set masters {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  dict set masters [$master getName] $master
}}
set out [open {masters} w]
dict for {{name master}} $masters {{
  puts $out "master $name [$master isBlock]"
  foreach mterm [$master getMTerms] {{
    puts $out "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
  }}
}}
close $out
"""

BUILD_TIMEOUT = 3 * 3600
RUN_TIMEOUT = 3600


class Failure(Exception):
    pass


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}\n" + "\n".join(tail))
    return time.time() - started


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\s*\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


class LibertyTokens:
    def __init__(self, text, position):
        self.matches = LIBERTY_TOKEN.finditer(text, position)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            for match in self.matches:
                token = match.group(1) or match.group(2) or match.group(3)
                if token:
                    self.ahead = token
                    break
            else:
                raise Failure("Liberty file ends inside a group")
        return self.ahead

    def take(self):
        token = self.peek()
        self.ahead = None
        return token


def liberty_group(tokens):
    # statements of one group body: (name, args, body) for groups, (name, value, None) for attributes
    statements = []
    while True:
        name = tokens.take()
        if name == "}":
            return statements
        mark = tokens.take()
        if mark == ":":
            # some attributes of the kit end at the line without a semicolon
            statements.append((name, tokens.take().strip('"'), None))
            if tokens.peek() == ";":
                tokens.take()
        elif mark == "(":
            args = []
            while True:
                part = tokens.take()
                if part == ")":
                    break
                if part != ",":
                    args.append(part.strip('"'))
            if tokens.peek() == "{":
                tokens.take()
                statements.append((name, args, liberty_group(tokens)))
            elif tokens.peek() == ";":
                tokens.take()
        else:
            raise Failure(f"unexpected Liberty token {mark!r} after {name}")


def read_liberty_cells(names):
    cells = {}
    wanted = set(names)
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
    suffixes = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    for vt in sorted({suffixes.get(name.rsplit("_", 1)[-1], "RVT") for name in wanted}):
        for template in LIBERTY_FILES:
            path = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + template.format(vt=vt))
            if not os.path.exists(path):
                raise Failure(f"Liberty file missing: {path}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in pattern.finditer(text):
                if match.group(1) not in wanted or match.group(1) in cells:
                    continue
                cells[match.group(1)] = liberty_group(LibertyTokens(text, match.end()))
    return cells


def liberty_cell(statements):
    cell = {"pins": {}, "ff": None, "latch": None, "gating": None}
    for name, args, body in statements:
        if name == "clock_gating_integrated_cell":
            cell["gating"] = args
        elif name == "pin":
            attributes = {key: value for key, value, sub in body if sub is None}
            for pin in args:
                cell["pins"][pin] = attributes
        elif name in ("ff", "latch"):
            attributes = {key: value for key, value, sub in body if sub is None}
            cell[name] = (args, attributes)
    return cell


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'()*+&|^]))")


def expression(text, language):
    # liberty boolean function to Verilog or Python
    words = {"verilog": {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "0": "1'b0", "1": "1'b1"},
             "python": {"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ", "^": " != ",
                        "0": "False", "1": "True"}}[language]
    out = []
    previous_operand = False
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Failure(f"cannot read Liberty function {text!r}")
        position = match.end()
        name, constant, operator = match.groups()
        operand_start = name or constant or operator in ("(", "!")
        if operand_start and previous_operand:
            out.append(words["*"])
        if name:
            out.append(name)
            previous_operand = True
        elif constant:
            out.append(words[constant])
            previous_operand = True
        elif operator == "'":
            # postfix negation applies to the operand just written
            depth = 0
            for index in range(len(out) - 1, -1, -1):
                depth += out[index].count(")") - out[index].count("(")
                if depth == 0:
                    out.insert(index, words["!"] + "(")
                    break
            out.append(")")
            previous_operand = True
        elif operator == ")":
            out.append(operator)
            previous_operand = True
        else:
            out.append(words.get(operator, operator))
            previous_operand = False
    return " ".join(out)


def evaluate(text, values):
    return eval(expression(text, "python"), {}, dict(values))


def describe_cell(name, cell):
    # direction of every signal pin, and how the cell passes a scan chain
    pins = {pin: attributes["direction"] for pin, attributes in cell["pins"].items()
            if attributes.get("direction") in ("input", "output", "inout")}
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    info = {"pins": pins, "kind": "logic", "output": None, "invert": None}
    if cell["ff"] and "SI" in inputs and "SE" in inputs:
        (state, state_negated), attributes = cell["ff"]
        captured = set()
        for scan_in in (False, True):
            for data in (False, True):
                values = {pin: False for pin in inputs}
                values.update({"SE": True, "SI": scan_in, "D": data})
                captured.add((scan_in, evaluate(attributes["next_state"], values)))
        if len(captured) != 2:
            raise Failure(f"{name}: scan_en does not select SI")
        state_inverts = (True, False) in captured
        output = outputs[0]
        function = cell["pins"][output].get("function", "")
        output_inverts = function.strip() == state_negated
        if function.strip() not in (state, state_negated):
            raise Failure(f"{name}: output {output} is {function!r}, not the flop state")
        info.update(kind="scan", output=output, invert=state_inverts != output_inverts)
    elif not cell["ff"] and not cell["latch"] and not cell["gating"] and len(inputs) == 1 and len(outputs) == 1:
        function = cell["pins"][outputs[0]].get("function")
        if function:
            low = evaluate(function, {inputs[0]: False})
            high = evaluate(function, {inputs[0]: True})
            if low != high:
                info.update(kind="pass", input=inputs[0], output=outputs[0], invert=bool(low))
    return info


def cell_model(name, cell):
    pins = [(pin, attributes["direction"]) for pin, attributes in cell["pins"].items()
            if attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} (" + ", ".join(f"{direction} logic {pin}" for pin, direction in pins) + ");"]
    outputs = [pin for pin, direction in pins if direction == "output"]

    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol":
            raise Failure(f"{name}: clock gate type {cell['gating']} has no model")
        roles = {}
        for pin, attributes in cell["pins"].items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if attributes.get(role) == "true":
                    roles[role] = pin
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        test = roles.get("clock_gate_test_pin")
        lines.append("  logic enabled;")
        lines.append(f"  always_latch if (!{clock}) enabled = {enable}" + (f" | {test};" if test else ";"))
        lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & enabled;")
        lines.append("endmodule")
        return "\n".join(lines)

    for group in ("ff", "latch"):
        if not cell[group]:
            continue
        (state, state_negated), attributes = cell[group]
        lines.append(f"  logic {state};")
        lines.append(f"  wire {state_negated} = ~{state};")
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear:
            lines.append(f"  wire clear = {expression(clear, 'verilog')};")
        if preset:
            lines.append(f"  wire preset = {expression(preset, 'verilog')};")
        if group == "ff":
            next_state = expression(attributes["next_state"], "verilog")
            clocked_on = attributes["clocked_on"].strip()
            lines.append(f"  wire clock = {expression(clocked_on, 'verilog')};")
            events = ["posedge clock"] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
            lines.append(f"  always @({' or '.join(events)})")
            branches = ([f"if (clear) {state} <= 1'b0;"] if clear else []) + \
                       ([f"if (preset) {state} <= 1'b1;"] if preset else []) + [f"{state} <= {next_state};"]
            lines.append("    " + "\n    else ".join(branches))
        else:
            enable = expression(attributes["enable"], "verilog")
            data = expression(attributes["data_in"], "verilog")
            branches = ([f"if (clear) {state} = 1'b0;"] if clear else []) + \
                       ([f"if (preset) {state} = 1'b1;"] if preset else []) + [f"if ({enable}) {state} = {data};"]
            lines.append("  always_latch")
            lines.append("    " + "\n    else ".join(branches))

    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise Failure(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, 'verilog')};")
    lines.append("endmodule")
    return "\n".join(lines)


# netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+)|(\d+)|"
                           r"([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{}:;,.=#])", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def verilog_tokens(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot read {text[position:match.start()][:40]!r}")
        position = match.end()
        kind = match.lastindex
        if kind is None:
            continue
        value = match.group(kind)
        if kind == 1:
            value = value[1:]
        tokens.append((value, kind, match.start(), match.end()))
    if position != len(text):
        raise Failure(f"{path}: cannot read the end of the netlist")
    return tokens


def bits(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = verilog_tokens(text, path)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[0] != expected:
            raise Failure(f"{path}: expected {expected!r}, found {token[0]!r} at offset {token[2]}")
        return token

    def peek():
        return tokens[position][0]

    def signal(module):
        # one operand as a list of bit names, most significant first
        value, kind, _, _ = take()
        if value == "{":
            parts = []
            while True:
                parts.extend(signal(module))
                if take()[0] == "}":
                    return parts
        if kind == 2:
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16, "o": 8}[digits[0].lower()])
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        if peek() == "[":
            take("[")
            msb = int(take()[0])
            if peek() == ":":
                take(":")
                lsb = int(take()[0])
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{value}[{msb}]"]
        return bits(value, module.ranges)

    while position < len(tokens):
        take("module")
        module = Module(take()[0])
        modules[module.name] = module
        take("(")
        while take()[0] != ")":
            pass
        take(";")
        while peek() != "endmodule":
            keyword = take()[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take()[0])
                    take(":")
                    lsb = int(take()[0])
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()[0]
                    if width:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.ports.append((name, keyword, width))
                    if take()[0] == ";":
                        break
            elif keyword == "assign":
                left = signal(module)
                take("=")
                right = signal(module)
                take(";")
                module.assigns.append((left, right))
            else:
                instance = Instance(keyword, take()[0])
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()[0]
                    take("(")
                    start = tokens[position][2]
                    instance.pins[pin] = signal(module) if peek() != ")" else []
                    instance.spans[pin] = (start, tokens[position][2])
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
    return modules, text


# chains

class Level:
    def __init__(self, module, cells, partition=None):
        self.module = module
        self.cells = dict(cells)
        self.partition = partition
        if partition is not None:
            self.cells[PARTITION] = {"pins": {name: direction for name, direction, _ in partition.module.ports},
                                     "ranges": partition.module.ranges, "kind": "partition"}
        self.outputs = {bit for name, direction, _ in module.ports if direction == "output"
                        for bit in bits(name, module.ranges)}
        self.loads = {}
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                if self.direction(instance, pin) != "input":
                    continue
                for pin_bit, net in zip(self.pin_bits(instance, pin), nets):
                    self.loads.setdefault(net, []).append((instance, pin_bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append((None, target))

    def pin_bits(self, instance, pin):
        return bits(pin, self.cells.get(instance.cell, {}).get("ranges", {}))

    def direction(self, instance, pin):
        info = self.cells.get(instance.cell)
        if info is None or pin not in info["pins"]:
            raise Failure(f"{instance.name}: no direction for pin {pin} of {instance.cell}")
        return info["pins"][pin]

    def net_of(self, instance, pin_bit):
        base = pin_bit.split("[")[0]
        return dict(zip(self.pin_bits(instance, base), instance.pins.get(base, []))).get(pin_bit)

    def continuations(self, net, invert, seen):
        found = []
        for instance, pin_bit in self.loads.get(net, []):
            if instance is None:
                if pin_bit not in seen:
                    seen.add(pin_bit)
                    found.extend(self.continuations(pin_bit, invert, seen))
                continue
            info = self.cells.get(instance.cell, {})
            if info.get("kind") == "scan" and pin_bit == "SI":
                found.append(("flop", instance, pin_bit, invert))
            elif info.get("kind") == "pass" and pin_bit == info["input"] and instance.name not in seen:
                seen.add(instance.name)
                output = self.net_of(instance, info["output"])
                if output is not None:
                    found.extend(self.continuations(output, invert ^ info["invert"], seen))
            elif instance.cell == PARTITION and pin_bit.startswith("scan_in["):
                found.append(("partition", instance, pin_bit, invert))
        if net in self.outputs and net.startswith("scan_out["):
            found.append(("end", None, net, invert))
        return found

    def trace(self, index):
        start = f"scan_in[{index}]"
        net = start
        invert = False
        flops = []
        route = []
        visited = set()
        while True:
            found = self.continuations(net, invert, set())
            if len(found) != 1:
                where = flops[-1].name if flops else start
                targets = ", ".join(f"{kind} {instance.name if instance else pin}" for kind, instance, pin, _ in found)
                return {"problem": f"{len(found)} scan loads after {where}" + (f" ({targets})" if targets else "")}
            kind, instance, pin_bit, invert = found[0]
            if kind == "end":
                return {"flops": flops, "length": len(flops) + sum(length for _, _, length in route),
                        "invert": invert, "end": pin_bit, "route": route}
            if instance.name in visited:
                return {"problem": f"loops at {instance.name}"}
            visited.add(instance.name)
            if kind == "flop":
                info = self.cells[instance.cell]
                flops.append(instance)
                invert ^= info["invert"]
                net = self.net_of(instance, info["output"])
            else:
                chain = int(pin_bit[len("scan_in["):-1])
                inner = self.partition.chains[chain]
                if "problem" in inner:
                    return {"problem": f"enters {instance.name} chain {chain}, which is broken"}
                route.append((instance.name, chain, inner["length"]))
                invert ^= inner["invert"]
                net = self.net_of(instance, f"scan_out[{chain}]")
            if net is None:
                return {"problem": f"{instance.name} drives no net"}


def chain_count(module):
    for name, direction, width in module.ports:
        if name == "scan_in":
            return abs(width[0] - width[1]) + 1 if width else 1
    raise Failure(f"{module.name} has no scan_in port")


def trace_level(level, chains):
    level.chains = [level.trace(index) for index in range(chains)]
    problems = []
    scan_flops = [instance for instance in level.module.instances
                  if level.cells.get(instance.cell, {}).get("kind") == "scan"]
    chained = {}
    for index, chain in enumerate(level.chains):
        if "problem" in chain:
            problems.append(f"chain {index}: {chain['problem']}")
            continue
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {chain['end']}")
        if chain["length"] > CHAIN_LIMIT:
            problems.append(f"chain {index}: {chain['length']} flops, above {CHAIN_LIMIT}")
        for instance in chain["flops"]:
            if instance.name in chained:
                problems.append(f"{instance.name} is on chains {chained[instance.name]} and {index}")
            chained[instance.name] = index
    for instance in scan_flops:
        if instance.name not in chained:
            problems.append(f"{instance.name} is on no chain")
    return problems


def check_partition_order(level):
    # chain 32 m + k of the top runs through chain k of u_port_m and nothing else
    problems = []
    per_partition = chain_count(level.partition.module)
    for index, chain in enumerate(level.chains[:PARTITIONS * per_partition]):
        if "problem" in chain:
            continue
        expected = [(f"u_port_{index // per_partition}", index % per_partition)]
        found = [(name, inner) for name, inner, _ in chain["route"]]
        if found != expected or chain["flops"]:
            through = ", ".join(f"{name} chain {inner}" for name, inner in found) or "no partition"
            problems.append(f"chain {index}: runs through {through} and {len(chain['flops'])} top flops, "
                            f"expected u_port_{index // per_partition} chain {index % per_partition}")
    for index, chain in enumerate(level.chains[PARTITIONS * per_partition:], PARTITIONS * per_partition):
        if "problem" not in chain and chain["route"]:
            problems.append(f"chain {index}: runs through a partition")
    return problems


# testbench

def testbench(module, chains, limit):
    cycles = 3 * limit
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(int(chain["invert"])) for chain in chains)
    declarations = []
    drives = []
    for name, direction, width in module.ports:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        declarations.append(f"  logic {vector}{name};")
        if direction != "input" or name in ("scan_clk", "scan_in"):
            continue
        value = "'1" if name in ("test_mode", "scan_en") or name.endswith("rst_n") else "'0"
        drives.append(f"    {name} = {value};")
    count = len(chains)
    return f"""\
module scan_tb;
  localparam int CHAINS = {count};
  localparam int LIMIT = {limit};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{parities}}};

{chr(10).join(declarations)}

  {module.name} dut (.*);

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [63:0] pattern [CHAINS];

  initial begin
    int failures;

    // shift mode: functional clocks stopped, resets released
{chr(10).join(drives)}
    scan_clk = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 64'h9e3779b97f4a7c15 ^ (64'(chain + 1) * 64'hbf58476d1ce4e5b9);
    end
    #({SCAN_PERIOD_NS // 2});

    // scan_out is sampled before each rising edge, and scan_in changes with it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern[chain][63];
        scan_in[chain] = pattern[chain][63];
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 7);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 17);
      end
      #({SCAN_PERIOD_NS // 2}) scan_clk = 1'b1;
      #({SCAN_PERIOD_NS // 2}) scan_clk = 1'b0;
    end

    // a chain of n flops shows the bit sent n edges earlier, inverted or not
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int fits;
      int length;
      bit invert;
      fits = 0;
      length = 0;
      invert = 1'b0;
      for (int delay = 1; delay <= LIMIT; delay++) begin
        for (int parity = 0; parity < 2; parity++) begin
          logic [CYCLES-1:0] window;
          logic [CYCLES-1:0] difference;
          window = {{CYCLES{{1'b1}}}} >> delay;
          difference = (seen[chain] >> delay) ^ sent[chain] ^ {{CYCLES{{parity[0]}}}};
          if ((difference & window) == '0) begin
            fits++;
            length = delay;
            invert = parity[0];
          end
        end
      end
      if (fits == 0) begin
        $display("chain %0d FAIL no shift of 1 to %0d cycles reproduces the pattern, expected %0d", chain, LIMIT,
                 LENGTH[chain]);
        failures++;
      end else if (fits > 1) begin
        $display("chain %0d FAIL %0d shifts reproduce the pattern", chain, fits);
        failures++;
      end else if (length != LENGTH[chain] || invert != INVERT[chain]) begin
        $display("chain %0d FAIL length %0d inverted %0d, expected length %0d inverted %0d", chain, length, invert,
                 LENGTH[chain], INVERT[chain]);
        failures++;
      end else begin
        $display("chain %0d ok length %0d inverted %0d", chain, length, invert);
      end
    end
    if (failures == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
"""


# flow

def write_netlist(database, work, stem):
    if not os.path.exists(database):
        raise Failure(f"database missing: {database}")
    script = os.path.join(work, f"{stem}_write.tcl")
    netlist = os.path.join(work, f"{stem}.v")
    masters = os.path.join(work, f"{stem}_masters.txt")
    with open(script, "w") as handle:
        handle.write(WRITE_TCL.format(database=os.path.abspath(database), netlist=netlist, masters=masters))
    seconds = run(["openroad", "-exit", "-no_init", "-threads", "1", script], os.path.join(work, f"{stem}_write.log"),
                  1800)
    print(f"netlist {netlist} written from {database} in {seconds:.0f} s")
    return netlist, masters


def read_masters_file(path):
    masters = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "master":
                current = {"block": fields[2] == "1", "pins": {}}
                masters[fields[1]] = current
            elif fields[2] not in ("POWER", "GROUND"):
                current["pins"][fields[1]] = fields[3].lower()
    return masters


def bus_ports(pins):
    ports = {}
    ranges = {}
    for pin, direction in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        base = match.group(1) if match else pin
        ports[base] = direction
        if match:
            width = max(ranges.get(base, (-1, 0))[0], int(match.group(2)))
            ranges[base] = (width, 0)
    return ports, ranges


def stub_model(name, ports, ranges):
    # memories hold no scan flops, so their outputs are tied low
    declarations = [f"  {direction} logic {'[%d:%d] ' % ranges[base] if base in ranges else ''}{base}"
                    for base, direction in ports.items()]
    lines = [f"module {name} (", ",\n".join(declarations) + ");"]
    lines += [f"  assign {base} = '0;" for base, direction in ports.items() if direction == "output"]
    lines.append("endmodule")
    return "\n".join(lines)


def models(masters, skip):
    names = [name for name, master in masters.items() if not master["block"] and master["pins"]]
    statements = read_liberty_cells(names)
    missing = sorted(set(names) - set(statements))
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing)}")
    cells = {}
    text = []
    for name, master in sorted(masters.items()):
        if name in skip:
            continue
        if name in statements:
            cell = liberty_cell(statements[name])
            cells[name] = describe_cell(name, cell)
            text.append(cell_model(name, cell))
        elif not master["pins"]:
            text.append(f"module {name};\nendmodule")
        elif master["block"]:
            ports, ranges = bus_ports(master["pins"])
            cells[name] = {"pins": ports, "ranges": ranges, "kind": "memory"}
            text.append(stub_model(name, ports, ranges))
    return cells, "\n\n".join(text) + "\n"


def swapped_order_found(level, cells, partition):
    # scan buses of u_port_1 and u_port_2 exchanged in a copy must be reported as a wrong order
    module = Module(level.module.name)
    module.ports = level.module.ports
    module.ranges = level.module.ranges
    module.assigns = level.module.assigns
    copies = {}
    for instance in level.module.instances:
        copy = Instance(instance.cell, instance.name)
        copy.pins = dict(instance.pins)
        module.instances.append(copy)
        copies[instance.name] = copy
    first, second = copies["u_port_1"], copies["u_port_2"]
    for pin in ("scan_in", "scan_out"):
        first.pins[pin], second.pins[pin] = second.pins[pin], first.pins[pin]
    swapped = Level(module, cells, partition)
    trace_level(swapped, chain_count(module))
    problems = check_partition_order(swapped)
    per_partition = chain_count(partition.module)
    reported = {int(problem.split()[1].rstrip(":")) for problem in problems}
    print(f"self-test: with the scan buses of u_port_1 and u_port_2 exchanged, {len(problems)} chains are "
          f"reported out of order")
    return reported == set(range(per_partition, 3 * per_partition))


def break_chain(text, level):
    # the middle flop of the middle own chain takes its scan input from the net ahead of the flop before it
    own = [index for index, chain in enumerate(level.chains) if "problem" not in chain and len(chain["flops"]) > 2]
    if not own:
        raise Failure("no chain to break")
    index = own[len(own) // 2]
    flops = level.chains[index]["flops"]
    victim = flops[len(flops) // 2]
    previous = flops[len(flops) // 2 - 1]
    start, end = victim.spans["SI"]
    source_start, source_end = previous.spans["SI"]
    print(f"self-test: {victim.name} (flop {len(flops) // 2 + 1} of chain {index}) now takes SI from the net "
          f"that feeds {previous.name}")
    return index, text[:start] + text[source_start:source_end] + text[end:]


def build_and_run(work, level_name, sources, threads):
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    config = os.path.join(work, "scan.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\nlint_off\n")
        if level_name == "sch_top":
            # one model of the partition serves all eight copies, which keeps the C++ small
            handle.write(f'no_inline -module "{PARTITION}"\n')
    # the run takes seconds, so the C++ is compiled without optimization to save most of the build time
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "fast",
               "--x-initial", "fast", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", obj, "-o", "scan_tb", config] + sources
    seconds = run(command, os.path.join(work, "build.log"), BUILD_TIMEOUT)
    print(f"verilator build {seconds:.0f} s")
    log = os.path.join(work, "run.log")
    seconds = run([os.path.join(obj, "scan_tb")], log, RUN_TIMEOUT)
    print(f"simulation {seconds:.0f} s")
    with open(log) as handle:
        return handle.read().splitlines()


def results(lines, chains):
    measured = {}
    for line in lines:
        match = re.match(r"^chain (\d+) (ok|FAIL)\b(.*)$", line)
        if match:
            measured[int(match.group(1))] = (match.group(2), match.group(3).strip())
    passed = any(line.startswith(f"SCAN PASS {chains} chains") for line in lines)
    failed = any(line.startswith("SCAN FAIL") for line in lines)
    return measured, passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--db", help="database of the level (default build/LEVEL/place.odb)")
    parser.add_argument("--port-db", help="partition database linked into the top (default build/sch_port/place.odb)")
    parser.add_argument("--work", help="run folder (default build/scan/LEVEL, or LEVEL_self_test)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--self-test", action="store_true",
                        help="break one chain in a copy of the netlist and pass only if that chain alone fails")
    args = parser.parse_args()
    os.chdir(ROOT)

    database = args.db or f"build/{args.level}/place.odb"
    work = args.work or os.path.join("build", "scan", args.level + ("_self_test" if args.self_test else ""))
    os.makedirs(work, exist_ok=True)
    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    started = time.time()

    # netlists and cell models
    netlist, masters_file = write_netlist(database, work, args.level)
    masters = read_masters_file(masters_file)
    partition = None
    sources = []
    if args.level == "sch_top":
        port_netlist, port_masters_file = write_netlist(args.port_db or "build/sch_port/place.odb", work, PARTITION)
        port_masters = read_masters_file(port_masters_file)
        for name, master in port_masters.items():
            masters.setdefault(name, master)
        sources.append(port_netlist)
    cells, model_text = models(masters, {PARTITION})
    model_file = os.path.join(work, "cells.v")
    with open(model_file, "w") as handle:
        handle.write(model_text)

    # chains from the netlists
    if args.level == "sch_top":
        port_modules, _ = read_netlist(port_netlist)
        partition = Level(port_modules[PARTITION], cells)
        problems = [f"{PARTITION} {line}" for line in trace_level(partition, chain_count(partition.module))]
    else:
        problems = []
    modules, text = read_netlist(netlist)
    level = Level(modules[args.level], cells, partition)
    chains = chain_count(level.module)
    problems += trace_level(level, chains)
    if partition is not None:
        problems += check_partition_order(level)
    traced = [chain for chain in level.chains if "problem" not in chain]
    lengths = [chain["length"] for chain in traced]
    if lengths:
        print(f"{len(traced)} of {chains} chains traced, {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} in all, {sum(chain['invert'] for chain in traced)} inverting")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        raise Failure(f"{len(problems)} chain problems in the netlist, not simulated")

    # testbench on the netlist, or on a copy with one chain broken
    broken = None
    order_found = True
    if args.self_test:
        if partition is not None:
            order_found = swapped_order_found(level, cells, partition)
        broken, text = break_chain(text, level)
        netlist = os.path.join(work, f"{args.level}_broken.v")
        with open(netlist, "w") as handle:
            handle.write(text)
    limit = max(CHAIN_LIMIT, max(lengths)) + 50
    bench = os.path.join(work, "scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(level.module, level.chains, limit))
    lines = build_and_run(work, args.level, [model_file] + sources + [netlist, bench], args.threads)

    measured, passed, failed = results(lines, chains)
    for line in lines:
        if "FAIL" in line:
            print(line)
    missing = sorted(set(range(chains)) - set(measured))
    failing = sorted(index for index, (state, _) in measured.items() if state == "FAIL")
    minutes = (time.time() - started) / 60
    if args.self_test:
        if failing == [broken] and failed and not missing and order_found:
            print(f"SCAN SELF-TEST PASS {args.level}: the simulation reports chain {broken} alone ({minutes:.1f} min)")
            return 0
        print(f"SCAN SELF-TEST FAIL {args.level}: chain {broken} was broken, the simulation reports "
              f"{failing or 'no chain'}, {len(missing)} chains without a result"
              + ("" if order_found else ", and exchanged partition chains were not reported"))
        return 1
    if passed and not failing and not missing:
        print(f"SCAN SIM PASS {args.level}: {chains} chains of {min(lengths)} to {max(lengths)} flops shift exactly "
              f"their length ({minutes:.1f} min)")
        return 0
    print(f"SCAN SIM FAIL {args.level}: {len(failing)} chains fail, {len(missing)} without a result"
          + ("" if passed or failed else ", and the simulation ended without its result line"))
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"SCAN SIM FAIL {error}")
        sys.exit(1)
