#!/usr/bin/env python3
# ==============================================================================
# lef_diff.py : differences between two LEF abstracts of one block
# ==============================================================================
# Compares the header, the macro's class, origin, foreign, size, symmetry and
# site, the pin set, each pin's direction, use and port shapes (layer and
# rectangle, in microns), and the obstruction shapes on each layer, of two
# LEFs written one statement to a line, as OpenROAD writes them. Prints
# one line for each difference and a count; "0 differences" when the two
# agree. A file that holds no MACRO, or a statement that the parser does not
# know inside a macro, stops it with an error, so that nothing is skipped.

import argparse
import re
import sys

KNOWN_MACRO = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
KNOWN_PIN = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
             "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
             "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "PROPERTY"}


class LefError(Exception):
    pass


def statements(text):
    """Yield the statements of a LEF written one to a line, each as a list of words."""
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line.endswith(";"):
            line = line[:-1]
        if line:
            yield line.split()


def parse(path):
    with open(path) as handle:
        text = handle.read()
    header = {}
    macro = None
    macros = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for words in statements(text):
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "attrs": {}, "pins": {}, "obs": {}}
                macros[words[1]] = macro
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                header[key] = " ".join(words[1:])
            continue
        if in_port or in_obs:
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                shapes = pin["shapes"] if in_port else macro["obs"]
                shapes.setdefault(layer, []).append(tuple(float(w) for w in words[1:5]))
            elif key == "END":
                in_port = in_obs = False
            elif key in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
                pass
            else:
                raise LefError(f"{path}: unknown statement in a port or OBS: {' '.join(words)}")
            continue
        if pin is not None:
            if key == "PORT":
                in_port = True
            elif key == "END":
                if words[1] != pin["name"]:
                    raise LefError(f"{path}: END {words[1]} inside PIN {pin['name']}")
                pin = None
            elif key in KNOWN_PIN:
                pin["attrs"][key] = " ".join(words[1:])
            else:
                raise LefError(f"{path}: unknown statement in PIN {pin['name']}: {' '.join(words)}")
            continue
        if key == "PIN":
            pin = {"name": words[1], "attrs": {}, "shapes": {}}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "END":
            if words[1] != macro["name"]:
                raise LefError(f"{path}: END {words[1]} inside MACRO {macro['name']}")
            macro = None
        elif key in KNOWN_MACRO:
            macro["attrs"][key] = " ".join(words[1:])
        else:
            raise LefError(f"{path}: unknown statement in MACRO {macro['name']}: {' '.join(words)}")
    if macro is not None or pin is not None:
        raise LefError(f"{path}: file ends inside a MACRO")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return header, macros


def rect_text(rect):
    return "(" + " ".join(f"{v:g}" for v in rect) + ")"


def compare(first, second):
    differences = []
    header_a, macros_a = first
    header_b, macros_b = second
    for key in sorted(set(header_a) | set(header_b)):
        if header_a.get(key) != header_b.get(key):
            differences.append(f"header {key}: {header_a.get(key)} / {header_b.get(key)}")
    for name in sorted(set(macros_a) ^ set(macros_b)):
        differences.append(f"macro {name}: only in {'first' if name in macros_a else 'second'}")
    for name in sorted(set(macros_a) & set(macros_b)):
        a, b = macros_a[name], macros_b[name]
        for key in sorted(set(a["attrs"]) | set(b["attrs"])):
            if a["attrs"].get(key) != b["attrs"].get(key):
                differences.append(f"{name} {key}: {a['attrs'].get(key)} / {b['attrs'].get(key)}")
        for pin in sorted(set(a["pins"]) ^ set(b["pins"])):
            differences.append(f"{name} pin {pin}: only in {'first' if pin in a['pins'] else 'second'}")
        for pin in sorted(set(a["pins"]) & set(b["pins"])):
            pa, pb = a["pins"][pin], b["pins"][pin]
            for key in sorted(set(pa["attrs"]) | set(pb["attrs"])):
                if pa["attrs"].get(key) != pb["attrs"].get(key):
                    differences.append(f"{name} pin {pin} {key}: {pa['attrs'].get(key)} / {pb['attrs'].get(key)}")
            for layer in sorted(set(pa["shapes"]) | set(pb["shapes"])):
                sa = sorted(pa["shapes"].get(layer, []))
                sb = sorted(pb["shapes"].get(layer, []))
                if sa != sb:
                    differences.append(f"{name} pin {pin} {layer}: {' '.join(map(rect_text, sa)) or 'none'}"
                                       f" / {' '.join(map(rect_text, sb)) or 'none'}")
        for layer in sorted(set(a["obs"]) | set(b["obs"])):
            sa = sorted(a["obs"].get(layer, []))
            sb = sorted(b["obs"].get(layer, []))
            if sa != sb:
                differences.append(f"{name} OBS {layer}: {len(sa)} / {len(sb)} rectangles, "
                                   f"{len(set(sa) - set(sb))} only in first, {len(set(sb) - set(sa))} only in second")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first, second = parse(args.first), parse(args.second)
    except (LefError, ValueError, IndexError) as error:
        print(f"lef_diff: {error}", file=sys.stderr)
        return 2
    pins = {name: len(macro["pins"]) for name, macro in first[1].items()}
    print(f"first {args.first}: " + ", ".join(f"{n} with {p} pins" for n, p in pins.items()))
    pins = {name: len(macro["pins"]) for name, macro in second[1].items()}
    print(f"second {args.second}: " + ", ".join(f"{n} with {p} pins" for n, p in pins.items()))
    differences = compare(first, second)
    for line in differences:
        print(line)
    print(f"{len(differences)} differences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
