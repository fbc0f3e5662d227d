#!/usr/bin/env python3
import argparse
import re
import sys

# Regular wires end half their width beyond each point, special wires flush with it.
DEFAULT_WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}


class Fail(Exception):
    pass


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise Fail(f"no {name} section")
    return start, end


def split_nets(body):
    """Net entries of a NETS body, each from its '- ' line to its closing ';'."""
    entries = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.strip():
            continue
        if not current and not line.lstrip().startswith("- "):
            raise Fail(f"unparsed line in NETS: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        raise Fail("NETS ends inside a net")
    return entries


def net_name(entry):
    return entry.split()[1]


def ndr_widths(text):
    widths = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not match:
        return widths
    for rule in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        name = rule.split()[0]
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule):
            widths.setdefault(name, {})[layer] = int(width)
    return widths


def special_wiring(entry, widths):
    """The entry's wiring as special wiring, or None for a net without wires."""
    head, routed, wiring = entry.partition("+ ROUTED")
    if not routed:
        return head.rstrip().rstrip(";").rstrip(), None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    layer_widths = dict(DEFAULT_WIDTH)
    if rule:
        if rule.group(1) not in widths:
            raise Fail(f"{net_name(entry)}: unknown rule {rule.group(1)}")
        layer_widths.update(widths[rule.group(1)])
        head = head.replace(rule.group(0), "")
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring)
    if tokens[-1] != ";":
        raise Fail(f"{net_name(entry)}: wiring does not end in ';'")
    tokens = tokens[:-1]
    elements = []
    index = 0
    layer = None
    points = []
    via = None

    def close():
        if layer is None:
            return
        if via is not None:
            x, y = points[-1][:2]
            elements.append(f"{layer} 0 ( {x} {y} ) {via}")
        if len(points) >= 2:
            width = DEFAULT_WIDTH[layer] if taper else layer_widths[layer]
            text = " ".join(f"( {x} {y} {ext if ext is not None else width // 2} )" for x, y, ext in points)
            elements.append(f"{layer} {width} {text}")
        elif len(points) == 1 and via is None and not rects:
            raise Fail(f"{net_name(entry)}: a lone point on {layer}")

    rects = []
    taper = False
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or layer is None:
            if token == "NEW":
                close()
                index += 1
            layer, points, via, rects = tokens[index], [], None, []
            index += 1
            taper = index < len(tokens) and tokens[index] == "TAPER"
            if taper:
                index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            last = points[-1] if points else (None, None, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            points.append((x, y, ext))
            index = end + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise Fail(f"{net_name(entry)}: unparsed RECT")
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            x, y = points[-1][:2]
            x0, y0, x1, y1 = x + dx0, y + dy0, x + dx1, y + dy1
            # A special wire is even in width, so an odd patch is two wires one unit apart.
            horizontal = x1 - x0 >= y1 - y0
            low, high = (y0, y1) if horizontal else (x0, x1)
            width = (high - low) // 2 * 2
            for middle in sorted({low + width // 2, high - width // 2}):
                if horizontal:
                    elements.append(f"{layer} {width} ( {x0} {middle} 0 ) ( {x1} {middle} 0 )")
                else:
                    elements.append(f"{layer} {width} ( {middle} {y0} 0 ) ( {middle} {y1} 0 )")
            rects.append(1)
            index += 7
        elif token in ("VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE"):
            raise Fail(f"{net_name(entry)}: {token} in wiring is not handled")
        else:
            via = token
            index += 1
    close()
    return head.rstrip(), elements


def hold(args):
    text = open(args.patched).read()
    changed = set(open(args.changed).read().split())
    widths = ndr_widths(text)
    start, end = sections(text, "NETS")
    entries = split_nets(text[start.end():end.start()])
    if len(entries) != int(start.group(1)):
        raise Fail(f"NETS says {start.group(1)} nets, {len(entries)} found")
    plain, special = [], []
    for entry in entries:
        name = net_name(entry)
        if name in changed:
            head = entry.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
            plain.append(head + " ;\n")
            continue
        head, elements = special_wiring(entry, widths)
        if elements is None:
            plain.append(head + " ;\n")
            continue
        wiring = "\n      NEW ".join(elements)
        special.append(f"{head}\n      + ROUTED {wiring} ;\n")
    missing = changed - {net_name(entry) for entry in entries}
    if missing:
        raise Fail(f"changed nets not in the DEF: {sorted(missing)[:5]}")
    sstart, send = sections(text, "SPECIALNETS")
    out = (text[:sstart.start()]
           + f"SPECIALNETS {int(sstart.group(1)) + len(special)} ;\n"
           + text[sstart.end():send.start()].lstrip("\n") + "".join(special)
           + text[send.start():start.start()]
           + f"NETS {len(plain)} ;\n" + "".join(plain) + text[end.start():])
    open(args.out, "w").write(out)
    print(f"eco_route: {len(special)} nets held as special wiring, {len(plain)} plain, "
          f"{len(changed)} of them changed")


def splice(args):
    text = open(args.patched).read()
    routed = open(args.routed).read()
    changed = set(open(args.changed).read().split())
    rstart, rend = sections(routed, "NETS")
    wiring = {}
    for entry in split_nets(routed[rstart.end():rend.start()]):
        name = net_name(entry)
        if name in changed:
            head, found, rest = entry.partition("+ ROUTED")
            if not found:
                raise Fail(f"{name} was not routed")
            wiring[name] = found + rest
    missing = changed - set(wiring)
    if missing:
        raise Fail(f"changed nets without routes: {sorted(missing)[:5]}")
    start, end = sections(text, "NETS")
    entries = split_nets(text[start.end():end.start()])
    out = []
    for entry in entries:
        name = net_name(entry)
        if name in changed:
            if "+ ROUTED" in entry:
                raise Fail(f"{name} still has wires in the patched DEF")
            entry = entry.rstrip().rstrip(";").rstrip() + "\n      " + wiring[name].rstrip() + "\n"
        out.append(entry)
    open(args.out, "w").write(text[:start.end()] + "\n" + "".join(out) + text[end.start():])
    print(f"eco_route: routes of {len(wiring)} changed nets spliced into {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("hold")
    first.add_argument("patched")
    first.add_argument("changed")
    first.add_argument("out")
    second = commands.add_parser("splice")
    second.add_argument("patched")
    second.add_argument("routed")
    second.add_argument("changed")
    second.add_argument("out")
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except (Fail, OSError, ValueError, IndexError) as error:
        print(f"eco_route: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
