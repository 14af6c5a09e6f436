"""Net activity of a simulation turned into the cell pins' activity"""

import re
from pathlib import Path

from design import CannotRun, Connectivity, need_file

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    """Escape only what ends a name, since the timer matches the rest as written"""
    return re.sub(r"([()\\\s])", r"\\\1", name)


def read_saif(path):
    """Header fields, and each scope's nets with their durations, as {scope path: {net: text}}"""
    text = need_file(path, "activity file").read_text()
    header = {}
    for key in ("TIMESCALE", "DURATION", "DIVIDER"):
        match = re.search(rf"\({key}\s+([^()]*)\)", text)
        if not match:
            raise CannotRun(f"{path} has no {key}")
        header[key] = match.group(1).strip()
    scopes = {}
    path_names = []
    stack = []
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            stack.append(keyword)
            if keyword == "INSTANCE":
                path_names.append(unescape(tokens[index + 2]))
                index += 3
                continue
            if keyword not in ("NET", "PORT") and len(stack) >= 2 and stack[-2] in ("NET", "PORT"):
                # One net: its name, then its duration groups up to the closing bracket
                depth = 1
                end = index + 2
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                durations = " ".join(tokens[index + 2:end - 1]).replace("( ", "(").replace(" )", ")")
                scopes.setdefault("/".join(path_names), {})[unescape(keyword)] = durations
                stack.pop()
                index = end
                continue
            index += 2
            continue
        if token == ")":
            if not stack:
                raise CannotRun(f"{path}: unbalanced brackets")
            if stack.pop() == "INSTANCE":
                path_names.pop()
        index += 1
    return header, scopes


def write_pin_activity(saif, scope, modules, top, out):
    """Write the activity of every cell pin from the nets' activity, and return the pins written and in all"""
    header, scopes = read_saif(saif)
    if top not in modules:
        raise CannotRun(f"no module {top} in the netlists")
    lines = []
    counts = [0, 0]

    # Walk the design's hierarchy beside the activity's scopes
    def write_module(module, path, depth):
        if path not in scopes:
            raise CannotRun(f"{saif} has no scope {path}")
        nets = scopes[path]
        connectivity = Connectivity(module, modules)
        cell_pins = {}
        for net, pins in connectivity.pins.items():
            for instance, pin in pins:
                if instance.master in modules:
                    continue
                counts[1] += 1
                if net in nets:
                    cell_pins.setdefault(instance.name, []).append((pin, nets[net]))
        indent = "  " * depth
        ports = [bit for bit in module.port_bits() if bit in nets]
        if ports:
            lines.append(f"{indent}(NET")
            lines.extend(f"{indent}  ({escape(bit)} {nets[bit]})" for bit in ports)
            lines.append(f"{indent})")
        for name, pins in cell_pins.items():
            lines.append(f"{indent}(INSTANCE {escape(name)} (NET")
            lines.extend(f"{indent}  ({escape(pin)} {durations})" for pin, durations in pins)
            lines.append(f"{indent}))")
            counts[0] += len(pins)
        for instance in module.instances:
            if instance.master in modules:
                lines.append(f"{indent}(INSTANCE {escape(instance.name)}")
                write_module(modules[instance.master], f"{path}/{instance.name}", depth + 1)
                lines.append(f"{indent})")

    write_module(modules[top], scope, 1)
    Path(out).write_text(
        "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n"
        f"(DESIGN )\n(DIVIDER / )\n(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n"
        f"(INSTANCE {top}\n" + "\n".join(lines) + "\n)\n)\n")
    return counts[0], counts[1]
