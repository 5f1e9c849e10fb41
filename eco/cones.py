#!/usr/bin/env python3
# ============================================================================
# cones.py    Fan-in cones of the changed registers, for the ECO
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def pin_directions(lef_files):
    directions = {}
    master = None
    pin = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_netlist(path, directions):
    """Cells as name -> (master, {pin: net}), and each net's driver and loads."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index("module "):]
    cells = {}
    ports = set()
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.update(expand_declaration(words[1]))
            continue
        if words[0] in ("wire", "module", "endmodule"):
            continue
        if words[0] == "assign":
            target, source = [part.strip() for part in words[1].split("=", 1)]
            aliases[net_name(target)] = net_name(source)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"cones: unparsed statement in {path}: {statement[:120]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net_name(net)
        if master not in directions:
            raise SystemExit(f"cones: no LEF pin directions for {master}")
        cells[name] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            net = aliases.get(net, net)
            pins[pin] = net
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads, ports


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def expand_declaration(text):
    names = []
    match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", text.strip())
    if match:
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        for port in rest.split(","):
            for bit in range(low, high + 1):
                names.append(f"{port.strip()}[{bit}]")
    else:
        names = [port.strip() for port in text.split(",")]
    return names


# ----------------------------------------------------------------------------
# Structural signature of every net
# ----------------------------------------------------------------------------

def signatures(cells, drivers, directions):
    """A hash of the logic that drives each net, cut at registers and ports."""
    memo = {}

    def signature(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in drivers:
                memo[current] = digest("source", current)
                stack.pop()
                continue
            name, out_pin = drivers[current]
            master, pins = cells[name]
            if SEQUENTIAL.match(master):
                memo[current] = digest("register", name, out_pin)
                stack.pop()
                continue
            inputs = sorted((pin, pin_net) for pin, pin_net in pins.items()
                            if directions[master].get(pin) != "OUTPUT")
            pending = [pin_net for _, pin_net in inputs if pin_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = digest("cell", master, out_pin,
                                   *[f"{pin}={memo[pin_net]}" for pin, pin_net in inputs])
            stack.pop()
        return memo[net]

    for net in list(drivers):
        signature(net)
    return memo


def digest(*parts):
    return hashlib.sha1("|".join(parts).encode()).hexdigest()


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="fan-in cones of changed registers")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="netlist of the released final database")
    parser.add_argument("--register", action="append", default=[],
                        help="changed register, glob on the instance name; cone cut at registers")
    parser.add_argument("--reuse", action="append", default=[],
                        help="changed register whose cone may reuse released nets of the same logic")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--max-cells", type=int, help="fail when the cones need more new cells")
    parser.add_argument("--out", required=True, help="Tcl description of the cones")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeregfile_64x64.lef")]
    directions = pin_directions(lefs)

    released = read_netlist(args.released, directions)
    patched = read_netlist(args.patched, directions)
    final_cells, final_drivers, _, final_ports = read_netlist(args.final, directions)

    released_signature = signatures(released[0], released[1], directions)
    patched_signature = signatures(patched[0], patched[1], directions)
    released_by_signature = {}
    for net, value in released_signature.items():
        if net in released[1]:
            released_by_signature.setdefault(value, net)

    cells, drivers, _, ports = patched
    targets = []
    for pattern in args.register + args.reuse:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(name for name, (master, _) in cells.items()
                       if SEQUENTIAL.match(master) and regex.match(name))
        if not found:
            raise SystemExit(f"cones: no register of the patched netlist matches {pattern}")
        targets += [(name, pattern in args.reuse) for name in found]

    # Released nets that the final database still has, by the name and the
    # driver that synthesis gave them
    def existing(net):
        if net in ports and net in final_ports:
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        if SEQUENTIAL.match(cells[name][0]):
            if name in final_cells:
                return final_cells[name][1].get(pin)
            return None
        return None

    def reusable(net):
        released_net = released_by_signature.get(patched_signature.get(net))
        if released_net is None or released_net not in final_drivers:
            return None
        if final_drivers[released_net][0] != released[1][released_net][0]:
            return None
        return released_net

    new_cells = {}
    new_nets = set()
    boundary = {}
    registers = []
    for name, reuse in targets:
        master, pins = cells[name]
        registers.append((name, master, pins["D"], name in final_cells))
        stack = [pins["D"]]
        while stack:
            net = stack.pop()
            if net in boundary or net in new_nets:
                continue
            found = existing(net)
            if found is None and reuse:
                found = reusable(net)
            if found is not None:
                boundary[net] = found
                continue
            if net not in drivers:
                raise SystemExit(f"cones: net {net} of the cone of {name} has no driver")
            cell, _ = drivers[net]
            cell_master, cell_pins = cells[cell]
            if SEQUENTIAL.match(cell_master):
                if cell_master.startswith(("DFF", "SDF")) and any(t == cell for t, _ in targets):
                    boundary[net] = None
                    new_nets.add(net)
                    continue
                raise SystemExit(f"cones: register {cell} of the cone of {name} is not in the final database")
            new_nets.add(net)
            new_cells[cell] = (cell_master, cell_pins)
            for pin, pin_net in cell_pins.items():
                if directions[cell_master].get(pin) != "OUTPUT":
                    stack.append(pin_net)

    # Outputs of new registers feed other cones as new nets
    for name, master, _, present in registers:
        if not present:
            for pin, net in cells[name][1].items():
                if directions[master].get(pin) == "OUTPUT":
                    new_nets.add(net)
                    boundary.pop(net, None)

    def mapped(net):
        if net in new_nets:
            return ["new", args.prefix + net]
        return ["old", boundary[net]]

    with open(args.out, "w") as out:
        out.write("# Cones of the changed registers: generated by eco/cones.py (make eco-cones)\n")
        out.write(f"# patched netlist {args.patched}, released {args.released}\n")
        out.write(f"set eco_cells {{\n")
        for cell in sorted(new_cells):
            master, pins = new_cells[cell]
            connections = " ".join(f"{pin} {{{' '.join(mapped(net))}}}" for pin, net in sorted(pins.items())
                                   if pin in directions[master])
            out.write(f"    {{{{{args.prefix}{cell}}} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, master, d_net, present in registers:
            connections = " ".join(f"{pin} {{{' '.join(mapped(net))}}}"
                                   for pin, net in sorted(cells[name][1].items()) if pin != "CLK")
            out.write(f"    {{{{{name}}} {master} {int(present)} {{{connections}}}}}\n")
        out.write("}\n")

    reused = sum(1 for net, found in boundary.items() if found is not None and net not in ports)
    print(f"cones: {len(registers)} registers, {len(new_cells)} new cells, {len(new_nets)} new nets, "
          f"{reused} nets of the released design tapped")
    added = len(new_cells) + sum(1 for _, _, _, present in registers if not present)
    if args.max_cells is not None and added > args.max_cells:
        raise SystemExit(f"cones: {added} cells to add, more than {args.max_cells}")


if __name__ == "__main__":
    main()
