# Top netlist and parasitics with one register clocked late

import argparse
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
NET = "flat_case_clock_{}"
INSTANCE = "flat_case_clock_buffer_{}"


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_/])", r"\\\1", name)


def edit_netlist(source, target, buffers):
    with open(source) as handle:
        lines = handle.readlines()

    # Find the top module
    start = next((i for i, line in enumerate(lines) if line.startswith("module hiz_cache ")), None)
    if start is None:
        sys.exit(f"{source}: no module hiz_cache")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("endmodule"))

    # Pick a scan flop of the memory side, else the first one
    flop = re.compile(r"^\s*SDFH\w+\s+(\\\S+ |\S+)\s*\(\.CLK\((\\\S+ |[^)\s]+)\)")
    found = [(i, m) for i in range(start, end) if (m := flop.match(lines[i]))]
    if not found:
        sys.exit(f"{source}: no scan flop with a clock pin in hiz_cache")
    chosen = next(((i, m) for i, m in found if m.group(1).startswith("\\u_memory.")), found[0])
    index, match = chosen
    register = unescape(match.group(1)).strip()
    clock_net = match.group(2)

    # Move its clock pin to the end of a buffer chain
    line = lines[index]
    lines[index] = line[:match.start(2)] + NET.format(buffers) + line[match.end(2):]
    chain = [f" wire {NET.format(k)};\n" for k in range(1, buffers + 1)]
    for k in range(buffers):
        driver = clock_net if k == 0 else NET.format(k)
        chain.append(f" {BUFFER} {INSTANCE.format(k)} (.A({driver}),\n    .Y({NET.format(k + 1)}));\n")
    lines[end:end] = chain
    with open(target, "w") as handle:
        handle.writelines(lines)
    return register, unescape(clock_net).strip()


def edit_spef(source, target, register, clock_net, buffers):
    with open(source) as handle:
        text = handle.read()

    # Read the units and the name map
    capacitance = {"FF": 1.0, "PF": 1e-3}[re.search(r"^\*C_UNIT\s+1\s+(\w+)", text, re.M).group(1).upper()]
    resistance = {"OHM": 1.0, "KOHM": 1e-3}[re.search(r"^\*R_UNIT\s+1\s+(\w+)", text, re.M).group(1).upper()]
    names = {}
    block = re.search(r"^\*NAME_MAP\s*\n(.*?)^\*(?:PORTS|POWER_NETS|GROUND_NETS|D_NET)", text, re.M | re.S)
    if block:
        for entry in block.group(1).splitlines():
            parts = entry.split(None, 1)
            if len(parts) == 2:
                names[parts[0]] = unescape(parts[1].strip())

    def resolve(reference):
        return names.get(reference, unescape(reference))

    # Put the first buffer's input where the register's clock pin was on its net
    sections = re.split(r"(?=^\*D_NET )", text, flags=re.M)
    edited = 0
    for number, section in enumerate(sections):
        header = re.match(r"\*D_NET\s+(\S+)", section)
        if not header or resolve(header.group(1)) != clock_net:
            continue
        pin = re.compile(r"(\S+):CLK\b")
        out = []
        for line in section.splitlines(keepends=True):
            hits = [m for m in pin.finditer(line) if resolve(m.group(1)) == register]
            for m in reversed(hits):
                line = line[:m.start()] + f"{INSTANCE.format(0)}:A" + line[m.end():]
            if hits and line.startswith("*I "):
                line = re.sub(r"\*D\s+\S+", f"*D {BUFFER}", line)
            edited += len(hits)
            out.append(line)
        sections[number] = "".join(out)
    if not edited:
        sys.exit(f"{source}: net {clock_net} does not name {register}/CLK")

    # Add the chain's nets
    cap = 0.25 * capacitance
    res = 10.0 * resistance
    tail = []
    for k in range(1, buffers + 1):
        driver = f"{INSTANCE.format(k - 1)}:Y"
        if k < buffers:
            load = f"{INSTANCE.format(k)}:A"
            load_line = f"*I {load} I *D {BUFFER}\n"
        else:
            load = f"{escape(register)}:CLK"
            load_line = f"*I {load} I\n"
        tail.append(
            f"\n*D_NET {NET.format(k)} {2 * cap:g}\n*CONN\n*I {driver} O *D {BUFFER}\n{load_line}"
            f"*CAP\n1 {driver} {cap:g}\n2 {load} {cap:g}\n*RES\n1 {driver} {load} {res:g}\n*END\n")
    with open(target, "w") as handle:
        handle.write("".join(sections).rstrip("\n") + "\n" + "".join(tail))


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--netlist-out", required=True)
parser.add_argument("--spef")
parser.add_argument("--spef-out")
parser.add_argument("--buffers", type=int, default=16)
arguments = parser.parse_args()

register, clock_net = edit_netlist(arguments.netlist, arguments.netlist_out, arguments.buffers)
if arguments.spef:
    edit_spef(arguments.spef, arguments.spef_out, register, clock_net, arguments.buffers)
print(f"{register} {clock_net}")
