#!/usr/bin/env python3
"""Load duty of every register of htp_core on the testbench's workload run, for clock-gating estimates.

A register's load duty is the number of clock edges at which it takes a new value over the number of
edges that reach it: every core_clk (or link_clk) edge for a free-running register, only the gated
clock's edges for one behind an RTL clock gate. The register list comes from a synthesized netlist,
the values from a value dump of the testbench's htp_core instance, and each register's load
condition from its clocked always block in the RTL. The SRAM port selects and the clock gate
enables are measured over the same core_clk edges.

Usage:
    SIM="..." load_duty.py --netlist build/synth/htp_core.v --work DIR
    load_duty.py --netlist build/synth/htp_core.v --dump DIR/core.vcd --work DIR

Without --dump the simulator command in SIM runs the workload test with a dump module beside the
bench, and SIM_DUMP may add the simulator's options for dumping array words.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

SCRIPT = "scripts/load_duty.py"
BENCH_TOP = "htp_tb"
DUT = "htp_tb.dut"
DUMP_MODULE = "load_duty_dump"


UNKNOWN = re.compile(r"[xz]")


class DutyError(Exception):
    pass


# Netlist

def read_netlist(path):
    """Flops with their clock net, clock gates with their pins, SRAM macros, and net drivers."""
    if not os.path.isfile(path):
        raise DutyError(f"netlist {path} is missing")
    text = open(path).read()
    top = re.search(r"^\s*module\s+htp_core\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not top:
        raise DutyError(f"netlist {path} has no module htp_core")
    flops = []
    gates = {}
    macros = []
    buffers = {}
    cell = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in cell.finditer(top.group(1)):
        kind, name, body = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        pins = {p.group(1): p.group(2).strip().lstrip("\\").strip() for p in pin.finditer(body)}
        if kind.startswith("sky130_fd_sc_hd__df"):
            if "CLK" not in pins:
                raise DutyError(f"flop {name} has no CLK pin in {path}")
            flops.append((name, kind, pins["CLK"]))
        elif kind.startswith("sky130_fd_sc_hd__sdlclkp"):
            gates[name] = pins
        elif kind.startswith("sky130_sram_"):
            macros.append(name)
        elif re.match(r"sky130_fd_sc_hd__(clk)?buf_", kind) and "A" in pins and "X" in pins:
            buffers[pins["X"]] = pins["A"]
    if not flops:
        raise DutyError(f"netlist {path} holds no flops")
    return flops, gates, macros, buffers


def clock_source(net, gates, buffers):
    """The primary clock or the clock gate behind a flop's clock net."""
    seen = set()
    while net in buffers and net not in seen:
        seen.add(net)
        net = buffers[net]
    for name, pins in gates.items():
        if pins.get("GCLK") == net:
            return name
    return net


# RTL: modules, instances and the load condition of each clocked register

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+(\.\d+)?)
  | (?P<word>[`$]?[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<op><<=|>>=|<=|>=|==|!=|&&|\|\||\+:|-:|<<|>>|~&|~\||~\^|\^~|.)
""", re.X | re.S)


def strip_comments(text):
    # Comments become blanks of the same length, so offsets keep their lines
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastgroup != "space":
            tokens.append((match.group(0), match.start()))
    return tokens


class Condition:
    """A load condition as text, with TRUE and FALSE kept apart for simplification. An OR of
    conditions keeps its terms, so that repeated terms drop out."""

    def __init__(self, text, terms=None):
        self.text = text
        self.terms = terms

    def __eq__(self, other):
        return isinstance(other, Condition) and self.text == other.text


TRUE = Condition("1")
FALSE = Condition("0")


def both(first, second):
    if first == FALSE or second == FALSE:
        return FALSE
    if first == TRUE:
        return second
    if second == TRUE:
        return first
    return Condition(f"{wrap(first)} & {wrap(second)}")


def either(first, second):
    if first == TRUE or second == TRUE:
        return TRUE
    if first == FALSE:
        return second
    if second == FALSE:
        return first
    terms = []
    for condition in (first, second):
        for term in condition.terms or [wrap(condition)]:
            if term not in terms:
                terms.append(term)
    if len(terms) == 1:
        return Condition(terms[0])
    return Condition(" | ".join(terms), terms)


def negate(condition):
    if condition == TRUE:
        return FALSE
    if condition == FALSE:
        return TRUE
    return Condition(f"!{wrap(condition)}")


def wrap(condition):
    text = condition.text
    if re.fullmatch(r"[!~]?[`\w.\[\]:']+", text):
        return text
    return f"({text})"


def choose(condition, taken, other):
    """Load condition of an if statement whose branches give taken and other."""
    if taken == other:
        return taken
    if taken == TRUE:
        return either(condition, other)
    if other == TRUE:
        return either(negate(condition), taken)
    return either(both(condition, taken), both(negate(condition), other))


class ModuleText:
    def __init__(self, name, path, text, offset):
        self.name = name
        self.path = path
        self.text = text
        self.offset = offset
        self.instances = {}
        self.gate_enables = {}
        self.registers = {}

    def line(self, position):
        return self.text.count("\n", 0, self.offset + position) + 1


class BlockParser:
    """Walks the statements of one clocked always block and records, for every register it assigns,
    the condition under which it is loaded, with its synchronous and asynchronous resets left out."""

    def __init__(self, module, tokens, resets):
        self.module = module
        self.tokens = tokens
        self.resets = resets

    def text(self, start, end):
        first = self.tokens[start][1]
        last = self.tokens[end - 1][1] + len(self.tokens[end - 1][0])
        return " ".join(self.module.body[first:last].split())

    def closing(self, index):
        depth = 0
        for position in range(index, len(self.tokens)):
            token = self.tokens[position][0]
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
                if depth == 0:
                    return position
        raise DutyError(f"{self.module.path}: unbalanced brackets in module {self.module.name}")

    def reset_free(self, condition):
        """The condition with each reset taken as inactive."""
        words = [token for token in re.findall(r"!?[`\w]+|\S", condition)]
        for reset, active_high in self.resets:
            if words == [reset]:
                return FALSE if active_high else TRUE
            if words == ["!" + reset] or words == ["~" + reset]:
                return TRUE if active_high else FALSE
            if not active_high and words in (["!", reset], ["~", reset]):
                return FALSE
            for operator in ("||", "|"):
                pattern = rf"^\s*{re.escape(reset)}\s*{re.escape(operator)}\s*(.+)$"
                match = re.match(pattern, condition)
                if match and active_high:
                    return Condition(match.group(1).strip())
        return Condition(condition)

    def statement(self, index, loads):
        """Parses one statement from index; loads maps register to its condition in this statement."""
        token = self.tokens[index][0]
        if token == "begin":
            index += 1
            if self.tokens[index][0] == ":":
                index += 2
            while self.tokens[index][0] != "end":
                part = {}
                index = self.statement(index, part)
                for name, condition in part.items():
                    loads[name] = either(loads.get(name, FALSE), condition)
            index += 1
            if index < len(self.tokens) and self.tokens[index][0] == ":":
                index += 2
            return index
        if token == "if":
            close = self.closing(index + 1)
            condition = self.reset_free(self.text(index + 2, close))
            taken = {}
            index = self.statement(close + 1, taken)
            other = {}
            if index < len(self.tokens) and self.tokens[index][0] == "else":
                index = self.statement(index + 1, other)
            for name in set(taken) | set(other):
                loads[name] = choose(condition, taken.get(name, FALSE), other.get(name, FALSE))
            return index
        if token == "for":
            close = self.closing(index + 1)
            return self.statement(close + 1, loads)
        if token in ("assert", "assume"):
            close = self.closing(index + 1)
            index = close + 1
            if self.tokens[index][0] == "else":
                return self.statement(index + 1, {})
            return index + 1 if self.tokens[index][0] == ";" else index
        if token in ("case", "casez", "casex"):
            raise DutyError(f"{self.module.path}: case statement in a clocked block of {self.module.name} "
                            "is not handled")
        # Simple statement up to its semicolon
        start = index
        depth = 0
        assign = None
        while True:
            token = self.tokens[index][0]
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif depth == 0 and token == "<=" and assign is None:
                assign = index
            elif depth == 0 and token == ";":
                break
            index += 1
        if assign is not None:
            name = self.tokens[start][0]
            loads[name] = TRUE
            if name not in self.first_line:
                self.first_line[name] = self.module.line(self.tokens[start][1])
        return index + 1

    def block(self, index):
        """Parses 'always @(...) statement' from the token after 'always'."""
        close = self.closing(index + 1)
        events = [self.tokens[position][0] for position in range(index + 2, close)]
        clock = None
        self.resets = [("core_reset", True)]
        for position, word in enumerate(events):
            if word == "posedge" and clock is None:
                clock = events[position + 1]
            elif word == "negedge":
                self.resets.append((events[position + 1], False))
        self.first_line = {}
        loads = {}
        end = self.statement(close + 1, loads)
        return clock, loads, self.first_line, end


def read_rtl(rtl_dir, files):
    """Modules of the RTL with their instances and the clocked registers each assigns."""
    modules = {}
    for name in files:
        path = os.path.join(rtl_dir, os.path.basename(name))
        if not os.path.isfile(path):
            raise DutyError(f"RTL file {path} is missing")
        text = strip_comments(open(path).read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            module = ModuleText(match.group(1), os.path.relpath(path, os.path.dirname(rtl_dir)), text,
                                match.start(2))
            module.body = match.group(2)
            modules[module.name] = module
    known = set(modules)
    for module in modules.values():
        for match in re.finditer(r"^\s*(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", module.body, re.M):
            kind, instance = match.group(1), match.group(3)
            if kind in known or kind.startswith("sky130_"):
                module.instances[instance] = kind
                if kind == "htp_clock_gate":
                    module.gate_enables[instance] = port_connection(module.body, match.end() - 1, "enable")
        tokens = tokenize(module.body)
        parser = BlockParser(module, tokens, [])
        index = 0
        while index < len(tokens):
            words = [token[0] for token in tokens[index:index + 4]]
            if words == ["always", "@", "(", "posedge"]:
                always_line = module.line(tokens[index][1])
                clock, loads, lines, index = parser.block(index + 1)
                for name, condition in loads.items():
                    entry = module.registers.get(name)
                    if entry is None:
                        module.registers[name] = {"clock": clock, "condition": condition,
                                                  "line": lines.get(name, always_line), "block": always_line}
                    else:
                        entry["condition"] = either(entry["condition"], condition)
                        entry["line"] = min(entry["line"], lines.get(name, always_line))
                        entry["block"] = min(entry["block"], always_line)
            else:
                index += 1
    if "htp_core" not in modules:
        raise DutyError(f"no module htp_core in {rtl_dir}")
    return modules


def port_connection(text, start, port):
    """Expression on a named port of the instance whose port list opens at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                break
    ports = text[start:position]
    match = re.search(rf"\.{port}\s*\(", ports)
    if not match:
        raise DutyError(f"clock gate instance without port {port}")
    depth = 0
    for end in range(match.end() - 1, len(ports)):
        if ports[end] == "(":
            depth += 1
        elif ports[end] == ")":
            depth -= 1
            if depth == 0:
                return " ".join(ports[match.end():end].split())
    raise DutyError(f"unbalanced port {port} in a clock gate instance")


def declaring_module(modules, path):
    """Module that declares a register at an instance path, with the instance names it passed."""
    module = modules["htp_core"]
    chain = []
    for part in path.split(".")[:-1]:
        base = re.sub(r"\[.*", "", part)
        if base in module.instances and module.instances[base] in modules:
            module = modules[module.instances[base]]
            chain.append((part, module.name))
    return module, chain


# Value dump

class Dump:
    """Header of a value change dump: scopes, variables, and their widths and ranges."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise DutyError(f"dump {path} is missing")
        if os.path.getsize(path) == 0:
            raise DutyError(f"dump {path} is empty")
        self.path = path
        self.variables = {}
        self.codes = {}
        self.scopes = set()
        scope = []
        self.handle = open(path)
        ended = False
        for line in self.handle:
            words = line.split()
            if not line.endswith("\n") or (words and words[0].startswith("$") and words[-1] != "$end"
                                            and words[0] not in ("$comment", "$date", "$version", "$timescale")):
                raise DutyError(f"dump {path} ends inside its header, or its header has a broken line: "
                                f"{line.strip()[:60]}")
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
                self.scopes.add(".".join(scope))
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code = int(words[2]), words[3]
                rest = words[4:-1]
                name = rest[0]
                msb, lsb = width - 1, 0
                if len(rest) > 1:
                    bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", rest[1])
                    if bounds:
                        msb = int(bounds.group(1))
                        lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
                full = ".".join(scope + [name])
                self.variables[full] = (code, width, msb, lsb)
                self.codes[code] = width
            elif words[0] == "$enddefinitions":
                ended = True
                break
        if not ended:
            raise DutyError(f"dump {path} ends inside its header (no $enddefinitions)")

    def find(self, name):
        return self.variables.get(f"{DUT}.{name}")


def pad(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def replay(dump, watched, clocks, gated_clocks):
    """Reads the dump's changes. At each rising edge of a clock in clocks, the values held just before
    the edge are handed to that clock's samplers; rising edges of gated_clocks are counted."""
    state = {code: "x" * dump.codes[code] for code in watched}
    rising = defaultdict(int)
    edge_codes = {code for code in list(clocks) + list(gated_clocks)}
    level = {code: "x" for code in edge_codes}
    pending = []
    last_time = None
    times = 0

    def close_block():
        for code, samplers in clocks.items():
            final = None
            for changed, value in pending:
                if changed == code:
                    final = value
            if final == "1" and level[code] == "0":
                for sampler in samplers:
                    sampler(state)
        for changed, value in pending:
            if changed in edge_codes:
                if value == "1" and level[changed] == "0":
                    rising[changed] += 1
                level[changed] = value
            if changed in state:
                state[changed] = pad(value, dump.codes[changed])
        pending.clear()

    complete = True
    for line in dump.handle:
        if not line.endswith("\n"):
            complete = False
        first = line[:1]
        if first == "#":
            close_block()
            try:
                last_time = int(line[1:])
            except ValueError:
                raise DutyError(f"dump {dump.path} has a broken time line: {line.strip()[:40]}")
            times += 1
        elif first in "01xXzZ":
            code = line[1:].rstrip("\n")
            if code in state or code in edge_codes:
                pending.append((code, first.lower()))
        elif first in "bB":
            value, _, code = line[1:].rstrip("\n").partition(" ")
            if code in state:
                pending.append((code, value.lower()))
        elif first == "$" or first in "rR" or not line.strip():
            continue
        else:
            raise DutyError(f"dump {dump.path} has a line that is not a value change: {line.strip()[:40]}")
    if not complete:
        raise DutyError(f"dump {dump.path} ends in a partial line, so it was cut off")
    close_block()
    # A last sample shows the loads of the last edge
    for samplers in clocks.values():
        for sampler in samplers:
            sampler(state)
    if times == 0:
        raise DutyError(f"dump {dump.path} has a header but no value changes")
    return rising, last_time


# Measurement

class Register:
    def __init__(self, path, variable):
        self.path = path
        self.code, self.width, self.msb, self.lsb = variable
        self.bits = []
        self.clock = None
        self.gate = None
        self.loads = 0
        self.unknown_loads = 0
        self.samples = 0
        self.previous = None

    def positions(self):
        if self.msb >= self.lsb:
            return sorted(self.msb - bit for bit in self.bits)
        return sorted(bit - self.msb for bit in self.bits)

    def sample(self, state):
        value = state[self.code]
        if self.selection is not None:
            value = "".join(value[position] for position in self.selection)
        if self.previous is not None and value != self.previous:
            self.loads += 1
            if UNKNOWN.search(value) or UNKNOWN.search(self.previous):
                self.unknown_loads += 1
        self.previous = value
        self.samples += 1


def collect_registers(flops, gates, buffers, dump):
    """RTL registers from the netlist's flops, each found in the dump with the bits that the netlist has."""
    registers = {}
    missing = []
    for name, kind, clock_net in flops:
        name = name.split("$")[0]
        variable = dump.find(name)
        if variable is not None and variable[1] == 1:
            register_name, bit = name, variable[2]
        else:
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            if not match:
                missing.append(name)
                continue
            register_name, bit = match.group(1), int(match.group(2))
            variable = dump.find(register_name)
            if variable is None:
                missing.append(name)
                continue
        register = registers.get(register_name)
        if register is None:
            register = registers[register_name] = Register(register_name, variable)
        register.bits.append(bit)
        source = clock_source(clock_net, gates, buffers)
        if register.clock is None:
            register.clock = source
        elif register.clock != source:
            raise DutyError(f"register {register_name} has flops on two clocks, {register.clock} and {source}")
    if missing:
        shown = ", ".join(missing[:5])
        raise DutyError(f"{len(missing)} netlist flops are not found in the dump {dump.path}, e.g. {shown}; "
                        "array words need the simulator's array dump option (SIM_DUMP)")
    for register in registers.values():
        positions = register.positions()
        register.selection = None if len(positions) == register.width else positions
        if any(position < 0 or position >= register.width for position in positions):
            raise DutyError(f"register {register.path} has netlist bits outside its dumped range")
    return registers


def run_simulation(root, work):
    """Runs the workload test with a dump module beside the bench; returns the dump and the wall time."""
    command = os.environ.get("SIM", "").strip()
    if not command:
        raise DutyError("SIM is not set: pass the simulator command of the make include, or give --dump")
    options = shlex.split(os.environ.get("SIM_DUMP", ""))
    dump = os.path.join(work, "core.vcd")
    module = os.path.join(work, f"{DUMP_MODULE}.sv")
    with open(module, "w") as handle:
        handle.write(f"// Value dump of the bench's htp_core instance, written by {SCRIPT}\n"
                     f"module {DUMP_MODULE};\n"
                     f"    initial begin\n"
                     f"        $dumpfile(\"{dump}\");\n"
                     f"        $dumpvars(0, {DUT});\n"
                     f"    end\n"
                     f"endmodule\n")
    rtl_list = os.path.join(root, "rtl", "files.f")
    sources = [os.path.join(root, line.strip()) for line in open(rtl_list)
               if line.strip() and not line.strip().startswith("#")]
    sources += [os.path.join(root, name) for name in
                ("tb/cells.v", "tb/sram_model.v", "model/htp_model.sv", "tb/htp_tb.sv")]
    sources.append(module)
    for source in sources:
        if not os.path.isfile(source):
            raise DutyError(f"source {source} is missing")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    if os.path.exists(dump):
        os.remove(dump)
    arguments = shlex.split(command) + [f"+incdir+{root}/rtl", f"+incdir+{root}/model", "--timescale", "1ns/1ps",
                                        "-f", file_list, "--top", BENCH_TOP, "--top", DUMP_MODULE] + options + \
                ["+test=workload", "+period_ns=10"]
    log = os.path.join(work, "sim.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(arguments, stdout=handle, stderr=subprocess.STDOUT, cwd=root)
    seconds = time.time() - start
    text = open(log).read()
    if status != 0 or "BENCH PASS" not in text:
        tail = "\n".join(text.splitlines()[-10:])
        raise DutyError(f"the workload run failed (exit {status}), see {log}:\n{tail}")
    if not os.path.isfile(dump):
        raise DutyError(f"the workload run passed but wrote no dump {dump}")
    with open(dump + ".run", "w") as handle:
        handle.write(f"bytes {os.path.getsize(dump)}\n")
    return dump, seconds


def check_run_record(path):
    """A dump that this script's own run wrote must still have the size that the run left."""
    record = path + ".run"
    if not os.path.isfile(record):
        return f"no run record {record}, so the dump's length is unchecked"
    recorded = re.search(r"^bytes (\d+)$", open(record).read(), re.M)
    if not recorded:
        raise DutyError(f"run record {record} is unreadable")
    if int(recorded.group(1)) != os.path.getsize(path):
        raise DutyError(f"dump {path} has {os.path.getsize(path)} bytes, but its run wrote "
                        f"{recorded.group(1)}: it was cut or changed")
    return None


def enable_text(condition, gate):
    """Load condition as the RTL writes it, behind the enable of the register's clock gate."""
    if gate is None:
        return "every cycle" if condition == TRUE else condition.text
    opened = f"gate open ({gate['expression']})"
    return opened if condition == TRUE else f"{opened} & {wrap(condition)}"


def measure(args):
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    flops, gates, macros, buffers = read_netlist(args.netlist)
    files = [line.strip() for line in open(os.path.join(root, "rtl", "files.f"))
             if line.strip() and not line.strip().startswith("#")]
    modules = read_rtl(os.path.join(root, "rtl"), files)

    sim_seconds = None
    dump_path = args.dump
    if dump_path is None:
        dump_path, sim_seconds = run_simulation(root, work)
    start = time.time()
    dump = Dump(dump_path)
    note = check_run_record(dump_path)

    registers = collect_registers(flops, gates, buffers, dump)

    # Clocks and the RTL's clock gates
    core_clock = dump.find("core_clk")
    link_clock = dump.find("link_clk")
    if core_clock is None or link_clock is None:
        raise DutyError(f"dump {dump.path} has no core_clk or link_clk of {DUT}")
    rtl_gates = {}
    inserted_gates = []
    for cell_name, pins in sorted(gates.items()):
        path = cell_name.rsplit(".", 1)[0]
        instance = re.sub(r"\[.*", "", path.split(".")[-1])
        owner, _ = declaring_module(modules, path)
        if owner.instances.get(instance) == "htp_clock_gate":
            enable = dump.find(f"{path}.enable")
            gated = dump.find(f"{path}.gated_clk")
            if enable is None or gated is None:
                raise DutyError(f"clock gate {path} has no enable or gated_clk in the dump {dump.path}")
            rtl_gates[cell_name] = {"path": path, "enable": enable[0], "gated": gated[0], "high": 0,
                                    "expression": owner.gate_enables[instance],
                                    "source": f"{owner.path}:{owner.line(owner.body.find(instance))}"}
        else:
            inserted_gates.append((cell_name, pins))

    # SRAM port pins
    ports = {}
    for macro in sorted(macros):
        pins = {}
        for pin in ("csb0", "web0", "csb1"):
            variable = dump.find(f"{macro}.{pin}")
            if variable is None:
                raise DutyError(f"SRAM pin {macro}.{pin} is not found in the dump {dump.path}")
            pins[pin] = variable[0]
        ports[macro] = {"pins": pins, "port0": 0, "write": 0, "port1": 0}
    if not ports:
        raise DutyError("the netlist holds no SRAM macro")

    # Samplers at each rising edge
    core_samples = []
    link_samples = []
    for register in registers.values():
        if register.clock == "link_clk":
            link_samples.append(register.sample)
        elif register.clock == "core_clk" or register.clock in gates:
            core_samples.append(register.sample)
        else:
            raise DutyError(f"register {register.path} is clocked by net {register.clock}, "
                            "which is neither a clock input nor a clock gate")
    counts = {"core": 0, "link": 0}

    def core_edge(state):
        counts["core"] += 1
        for gate in rtl_gates.values():
            if state[gate["enable"]] == "1":
                gate["high"] += 1
        for port in ports.values():
            pins = port["pins"]
            if state[pins["csb0"]] == "0":
                port["port0"] += 1
                if state[pins["web0"]] == "0":
                    port["write"] += 1
            if state[pins["csb1"]] == "0":
                port["port1"] += 1

    def link_edge(state):
        counts["link"] += 1

    watched = {register.code for register in registers.values()}
    watched |= {gate["enable"] for gate in rtl_gates.values()}
    watched |= {code for port in ports.values() for code in port["pins"].values()}
    clocks = {core_clock[0]: [core_edge] + core_samples, link_clock[0]: [link_edge] + link_samples}
    gated_codes = [gate["gated"] for gate in rtl_gates.values()]
    rising, last_time = replay(dump, watched, clocks, gated_codes)
    # The last sample taken after the dump's end is not an edge
    core_edges = counts["core"] - 1
    link_edges = counts["link"] - 1
    if core_edges < 100:
        raise DutyError(f"dump {dump.path} holds only {core_edges} core_clk edges")

    # Rows per register
    rows = []
    for register in registers.values():
        module, chain = declaring_module(modules, register.path)
        base = re.sub(r"\[.*", "", register.path.split(".")[-1])
        entry = module.registers.get(base)
        if entry is None:
            raise DutyError(f"register {register.path} has no clocked assignment to {base} in module {module.name}")
        top = register.path.split(".")[0]
        unit = top if "." in register.path else "htp_core"
        if chain and chain[-1][1] != modules["htp_core"].instances.get(top):
            unit = f"{unit}/{chain[-1][1]}"
        if register.clock in rtl_gates:
            clock = rtl_gates[register.clock]["path"]
            edges = rising[rtl_gates[register.clock]["gated"]]
        elif register.clock in gates:
            clock = f"core_clk (synthesis gate {register.clock})"
            edges = core_edges
        else:
            clock = register.clock
            edges = link_edges if register.clock == "link_clk" else core_edges
        rows.append({
            "unit": unit,
            "instance": ".".join(part for part, _ in chain) or "htp_core",
            "unknown": register.unknown_loads,
            "register": register.path,
            "bits": len(register.bits),
            "clock": clock,
            "gated": register.clock in gates,
            "edges": edges,
            "loads": register.loads,
            "duty": register.loads / edges if edges else 0.0,
            "enable": enable_text(entry["condition"], rtl_gates.get(register.clock)),
            "block": f"{module.path}:{entry['block']}",
            "module": module.name,
            "source": f"{module.path}:{entry['line']}",
        })
    rows.sort(key=lambda row: (row["unit"], row["register"]))
    analysis_seconds = time.time() - start
    return {
        "rows": rows, "gates": rtl_gates, "inserted": inserted_gates, "ports": ports, "rising": rising,
        "core_edges": core_edges, "link_edges": link_edges, "dump": dump.path, "netlist": args.netlist,
        "sim_seconds": sim_seconds, "note": note, "analysis_seconds": analysis_seconds, "last_time": last_time,
    }


# Reports

def header(result, columns):
    return (f"# generated by {SCRIPT} from {result['dump']} and {result['netlist']}\n"
            + "\t".join(columns) + "\n")


def write_tables(result, out):
    os.makedirs(out, exist_ok=True)
    rows = result["rows"]

    with open(os.path.join(out, "load_duty.tsv"), "w") as handle:
        handle.write(header(result, ["unit", "register", "bits", "clock", "edges", "loads", "duty",
                                     "unknown_loads", "enable", "source"]))
        for row in rows:
            handle.write(f"{row['unit']}\t{row['register']}\t{row['bits']}\t{row['clock']}\t{row['edges']}\t"
                         f"{row['loads']}\t{row['duty']:.4f}\t{row['unknown']}\t{row['enable']}\t{row['source']}\n")

    # Groups: unit, declaring instance, load condition and clock; unconditional registers by always block
    groups = {}
    for row in rows:
        clock = row["clock"]
        if row["gated"]:
            clock = re.sub(r"\[\d+\]", "[*]", re.sub(r"\d+$", "*", clock))
        key = (row["unit"], row["instance"], row["enable"], clock,
               row["block"] if row["enable"] == "every cycle" else "")
        group = groups.setdefault(key, {"bits": 0, "weighted": 0.0, "registers": set(), "sources": set(),
                                        "count": 0})
        group["bits"] += row["bits"]
        group["weighted"] += row["duty"] * row["bits"]
        group["registers"].add(re.sub(r"\[\d+\]", "[*]", row["register"].split(".")[-1]))
        group["sources"].add(row["source"])
        group["count"] += 1
    ordered = sorted(groups.items(), key=lambda item: (item[0][0], -item[1]["bits"]))
    with open(os.path.join(out, "groups.tsv"), "w") as handle:
        handle.write(header(result, ["unit", "instance", "bits", "registers", "mean_duty", "enable", "clock",
                                     "gated", "names", "source"]))
        for (unit, module, enable, clock, block), group in ordered:
            gated = "yes" if clock not in ("core_clk", "link_clk") else "no"
            names = ",".join(sorted(group["registers"]))
            source = block or sorted(group["sources"], key=source_order)[0]
            handle.write(f"{unit}\t{module}\t{group['bits']}\t{group['count']}\t"
                         f"{group['weighted'] / group['bits']:.4f}\t{enable}\t{clock}\t{gated}\t{names}\t"
                         f"{source}\n")

    units = defaultdict(lambda: {"gated": 0, "ungated": 0, "weighted": 0.0})
    for row in rows:
        unit = units[row["unit"]]
        unit["gated" if row["gated"] else "ungated"] += row["bits"]
        unit["weighted"] += row["duty"] * row["bits"]
    with open(os.path.join(out, "units.tsv"), "w") as handle:
        handle.write(header(result, ["unit", "bits_gated", "bits_ungated", "mean_duty"]))
        for name in sorted(units):
            unit = units[name]
            total = unit["gated"] + unit["ungated"]
            handle.write(f"{name}\t{unit['gated']}\t{unit['ungated']}\t{unit['weighted'] / total:.4f}\n")

    core = result["core_edges"]
    with open(os.path.join(out, "sram_ports.tsv"), "w") as handle:
        handle.write(header(result, ["macro", "core_edges", "port0_selected", "port0_duty", "port0_writes",
                                     "port1_selected", "port1_duty"]))
        for macro, port in result["ports"].items():
            handle.write(f"{macro}\t{core}\t{port['port0']}\t{port['port0'] / core:.4f}\t{port['write']}\t"
                         f"{port['port1']}\t{port['port1'] / core:.4f}\n")

    flops_per_gate = defaultdict(int)
    for row in rows:
        flops_per_gate[row["clock"]] += row["bits"]
    with open(os.path.join(out, "clock_gates.tsv"), "w") as handle:
        handle.write(header(result, ["gate", "core_edges", "enable_high", "enable_duty", "gated_edges", "flops"]))
        for gate in result["gates"].values():
            handle.write(f"{gate['path']}\t{core}\t{gate['high']}\t{gate['high'] / core:.4f}\t"
                         f"{result['rising'][gate['gated']]}\t{flops_per_gate[gate['path']]}\n")
        for cell_name, pins in result["inserted"]:
            handle.write(f"{cell_name.rsplit('.', 1)[0]}\t{core}\t-\t-\t-\t0\n")


def source_order(source):
    path, _, line = source.rpartition(":")
    return (path, int(line))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of htp_core")
    parser.add_argument("--work", required=True, help="folder for the dump, the run's log and the tables")
    parser.add_argument("--dump", help="existing dump of the workload run, instead of running it")
    parser.add_argument("--out", help="folder for the tables (default: the work folder)")
    args = parser.parse_args()
    try:
        result = measure(args)
        write_tables(result, args.out or args.work)
    except DutyError as error:
        print(f"FAIL load_duty: {error}", file=sys.stderr)
        return 1
    rows = result["rows"]
    bits = sum(row["bits"] for row in rows)
    gated = sum(row["bits"] for row in rows if row["gated"])
    if result["note"]:
        print(f"note: {result['note']}")
    if result["sim_seconds"] is not None:
        print(f"workload run: {result['sim_seconds']:.1f} s wall")
    print(f"dump analysis: {result['analysis_seconds']:.1f} s, {result['core_edges']} core_clk edges, "
          f"{result['link_edges']} link_clk edges")
    print(f"{len(rows)} registers, {bits} flops, {gated} behind RTL clock gates, "
          f"{len(result['gates'])} RTL clock gates, {len(result['inserted'])} gates added by synthesis, "
          f"{len(result['ports'])} SRAM macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
