"""Netlist, LEF and Liberty reading for the checks"""

import concurrent.futures
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
import traceback
from pathlib import Path

VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL"}


class CannotRun(Exception):
    pass


class Verdict:
    """Progress lines, pass and FAIL lines, and the closing count of a check"""

    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.started = time.time()
        self.lines = []

    def line(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def say(self, text):
        self.line(f"{self.name}: {text}")

    def check(self, ok, text):
        self.line(("pass " if ok else "FAIL ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def finish(self):
        self.say(f"took {time.time() - self.started:.0f} s")
        self.line(f"{self.name}: {self.passed} passed, {self.failed} failed")
        # Keep the result beside the other checks' when make names a folder
        folder = os.environ.get("CHECK_RESULTS", "")
        if folder:
            Path(folder).mkdir(parents=True, exist_ok=True)
            (Path(folder) / f"{self.name}.txt").write_text("\n".join(self.lines) + "\n")
        return 1 if self.failed or not self.passed else 0


def run_check(name, body):
    """Run body(verdict) and turn a failure to run into a failed check"""
    verdict = Verdict(name)
    try:
        body(verdict)
    except CannotRun as error:
        verdict.check(False, f"the check could not run: {error}")
    except Exception as error:
        traceback.print_exc()
        verdict.check(False, f"the check crashed: {type(error).__name__}: {error}")
    sys.exit(verdict.finish())


def need_file(path, what):
    path = Path(path)
    if not str(path) or not path.is_file():
        raise CannotRun(f"missing {what} ({path})")
    if path.stat().st_size == 0:
        raise CannotRun(f"empty {what} ({path})")
    return path


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return VT_SUFFIXES[match.group(1)] if match else None


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# LEF

def read_lef_classes(paths):
    """Master name to (class, width, height) in um"""
    masters = {}
    for path in paths:
        name = None
        with open_text(need_file(path, "LEF")) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = ["", 0.0, 0.0]
                elif name and words[0] == "CLASS":
                    masters[name][0] = " ".join(words[1:]).rstrip(";").strip()
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name][1] = float(words[1])
                    masters[name][2] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {name: tuple(values) for name, values in masters.items()}


# Liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.memory = False
        self.clocked_on = ""

    def inputs(self):
        return [pin for pin, values in self.pins.items() if values["direction"] == "input"]

    def outputs(self):
        return [pin for pin, values in self.pins.items() if values["direction"] == "output"]

    def function_kind(self):
        """buffer, inverter or None, for a cell of one input and one output"""
        inputs, outputs = self.inputs(), self.outputs()
        if self.flop or self.latch or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pins[outputs[0]]["function"].replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
        return None

    def clock_pin(self):
        if self.flop or self.latch:
            match = re.match(r"[!(]*(\w+)", self.clocked_on)
            return match.group(1) if match else None
        if self.clock_gate:
            for pin, values in self.pins.items():
                if values["role"] == "clock_gate_clock":
                    return pin
        return None


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    """Cell name to LibertyCell, from the Liberty files"""
    cells = {}
    for path in paths:
        with open_text(need_file(path, "Liberty file")) as lib:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in lib:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    depth += 1
                    if kind == "cell":
                        cell = cells.setdefault(name, LibertyCell(name))
                        cell_depth = depth
                    elif cell and kind in ("pin", "bus") and depth == cell_depth + 1:
                        pin = name
                        pin_depth = depth
                        cell.pins.setdefault(pin, {"direction": "", "function": "", "role": ""})
                    elif cell and kind == "ff":
                        cell.flop = True
                    elif cell and kind == "latch":
                        cell.latch = True
                    elif cell and kind == "memory":
                        cell.memory = True
                    depth += line.count("{") - 1 - line.count("}")
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell:
                        key, value = attribute.groups()
                        value = value.strip()
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif key == "clocked_on":
                            cell.clocked_on = value
                        elif pin and depth == pin_depth and key in ("direction", "function"):
                            cell.pins[pin][key] = value
                        elif pin and depth == pin_depth and key.startswith("clock_gate_") and value == "true":
                            cell.pins[pin]["role"] = key.removesuffix("_pin")
                    depth += line.count("{") - line.count("}")
                if cell and depth < cell_depth:
                    cell = None
                if pin and depth < pin_depth:
                    pin = None
    return cells


# Verilog netlists

TOKENS = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>\S)
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        """Port bit name to direction"""
        return {bit: self.ports[port] for port in self.ports for bit in self.bits(port)}


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def tokenize(text):
    for match in TOKENS.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = list(tokenize(Path(path).read_text()))
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CannotRun(f"{self.path}: the netlist ends early")
        if expected is not None and token[1] != expected:
            raise CannotRun(f"{self.path}: unexpected '{token[1]}' where '{expected}' belongs (token {self.at})")
        self.at += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "name":
            raise CannotRun(f"{self.path}: unparsed expression at '{value}' in module {module.name}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        self.take()
        bus = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()
            if bus:
                module.ranges[name] = bus
            if kind != "wire":
                module.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise CannotRun(f"{self.path}: unparsed declaration of {name} in module {module.name}")

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        instance = Instance(self.take(), master)
        if self.peek()[1] == "[":
            raise CannotRun(f"{self.path}: instance arrays are not read ({instance.name})")
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise CannotRun(f"{self.path}: connection by order in {instance.name} is not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                continue
            module = Module(self.take())
            if self.peek()[1] == "(":
                self.take()
                while self.peek()[1] != ")":
                    value = self.take()
                    if value not in (",",):
                        module.port_order.append(value)
                self.take(")")
            self.take(";")
            while True:
                kind, value = self.peek()
                if value == "endmodule":
                    self.take()
                    break
                if value in ("input", "output", "inout", "wire"):
                    self.declaration(module, value)
                elif value == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise CannotRun(f"{self.path}: assign of unequal widths in module {module.name}")
                    module.aliases += list(zip(left, right))
                elif value in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "specify"):
                    self.skip_statement()
                elif kind == "name":
                    self.instance(module)
                else:
                    raise CannotRun(f"{self.path}: unparsed '{value}' in module {module.name}")
            modules[module.name] = module
        return modules


def read_verilog(paths):
    """Module name to Module, from structural netlists"""
    modules = {}
    for path in paths:
        modules.update(Parser(need_file(path, "netlist")).modules())
    return modules


def pin_bits(pin, bits, width_known=None):
    """Names of a pin's bits in the order of the connection, most significant first"""
    if len(bits) == 1 and not width_known:
        return [pin]
    return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]


class Connectivity:
    """Net bits of one module, with the instance pins on each"""

    def __init__(self, module, modules):
        self.module = module
        self.root = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.pins = {}
        self.pin_net = {}
        for instance in module.instances:
            child = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                wide = child is not None and pin in child.ranges
                for pin_name, net in zip(pin_bits(pin, bits, wide), bits):
                    net = self.find(net)
                    self.pins.setdefault(net, []).append((instance, pin_name))
                    self.pin_net[(instance.name, pin_name)] = net

    def find(self, bit):
        while self.root.get(bit, bit) != bit:
            bit = self.root[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.root[left] = right


# Timing sessions

FIGURE = re.compile(r"^figure (\w+) (\S+)$")
SPEF_WARNING = re.compile(r"^Warning \d+: .*\.spef line \d+")


class Session:
    """One run of the timer on a Tcl script, with its own environment and log"""

    def __init__(self, label, command, script, environment, log):
        self.label = label
        self.command = shlex.split(command) + [script]
        self.environment = environment
        self.log = Path(log)
        self.figures = {}
        self.error = None
        self.seconds = 0.0

    def run(self, timeout):
        started = time.time()
        self.log.parent.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ, **self.environment)
        try:
            with open(self.log, "w") as log:
                status = subprocess.run(self.command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                        env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            self.error = f"timed out after {timeout} s"
            return self
        except OSError as error:
            self.error = f"does not start: {error}"
            return self
        finally:
            self.seconds = time.time() - started
        lines = self.log.read_text(errors="replace").splitlines()
        for line in lines:
            match = FIGURE.match(line)
            if match:
                self.figures[match.group(1)] = float(match.group(2))
        self.figures["spef_warnings"] = sum(1 for line in lines if SPEF_WARNING.match(line))
        errors = [line for line in lines if line.startswith("Error")]
        if status != 0 or errors or "check: session done" not in lines:
            tail = (errors or lines or ["no output"])[-1]
            self.error = f"ended with exit {status} ({tail.strip()})"
        return self


def run_sessions(sessions, parallel, timeout, say):
    """Run the sessions, at most parallel at a time, and report each as it ends"""
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = {pool.submit(session.run, timeout): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            session = future.result()
            state = session.error or "done"
            say(f"{session.label}: {state} in {session.seconds:.0f} s, log {session.log}")
    return sessions
