#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist or DEF.

Exits 1 over the limit, and 2 when the input cannot be read in full.
"""
import argparse
import fnmatch
import re
import sys
from collections import Counter

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")
NON_INSTANCE = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam", "timeunit", "timeprecision"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\"(?:\\.|[^\"])*\"|\S")


class InputError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(token_list):
    statement = []
    depth = 0
    for token in token_list:
        statement.append(token)
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            yield statement
            statement = []
        elif token in ("endmodule", "endcelldefine") and depth == 0 and len(statement) == 1:
            yield statement
            statement = []
    if any(token.strip() for token in statement):
        raise InputError(f"text after the last statement: {' '.join(statement[:8])}")


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            token_list = tokens(handle.read())
        module = None
        for statement in statements(token_list):
            first = statement[0]
            if first == "module":
                module = statement[1].lstrip("\\")
                if module in modules:
                    raise InputError(f"{path}: module {module} defined twice")
                modules[module] = Counter()
            elif first == "endmodule":
                module = None
            elif module is None:
                raise InputError(f"{path}: statement outside a module: {' '.join(statement[:8])}")
            elif first in NON_INSTANCE:
                continue
            elif re.fullmatch(r"[A-Za-z_][\w$]*", first) and len(statement) > 2 and \
                    (statement[2] == "(" or statement[1] == "#"):
                modules[module][first] += 1
            else:
                raise InputError(f"{path}: not a gate-level statement in {module}: {' '.join(statement[:8])}")
    return modules


def flatten(modules, top, leaf, path=()):
    if top in path:
        raise InputError(f"module {top} instantiates itself")
    cells = Counter()
    for master, count in modules[top].items():
        if master in modules and not leaf(master):
            for cell, inner in flatten(modules, master, leaf, path + (top,)).items():
                cells[cell] += count * inner
        else:
            cells[master] += count
    return cells


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    cells = Counter()
    found = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unreadable component: {statement.strip()[:80]}")
        cells[words[2]] += 1
        found += 1
    if found != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {found} found")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return (design.group(1) if design else path), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="Verilog netlists of one design, or one DEF")
    parser.add_argument("--top", help="top module of the netlists")
    parser.add_argument("--limit", type=float, default=0.35, help="largest SLVT share of the cells")
    parser.add_argument("--macro", action="append", default=["fakeram*"],
                        help="pattern of macro masters, set aside")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block counted at its own level, set aside")
    args = parser.parse_args()

    def set_aside(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in args.macro + args.block)

    try:
        if len(args.files) == 1 and args.files[0].endswith(".def"):
            design, cells = read_def(args.files[0])
        else:
            modules = read_verilog(args.files)
            if args.top:
                design = args.top
            else:
                used = {master for counts in modules.values() for master in counts}
                tops = [name for name in modules if name not in used]
                if len(tops) != 1:
                    raise InputError(f"top module not clear among {sorted(tops)}: give --top")
                design = tops[0]
            if design not in modules:
                raise InputError(f"no module {design}")
            cells = flatten(modules, design, set_aside)
    except (InputError, OSError) as error:
        print(f"VT ERROR {error}")
        return 2

    by_vt = Counter()
    aside = Counter()
    unknown = Counter()
    for master, count in cells.items():
        suffix = VT_SUFFIX.search(master)
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL):
            aside["physical"] += count
        elif set_aside(master):
            aside["macro" if any(fnmatch.fnmatchcase(master, p) for p in args.macro) else "block"] += count
        elif suffix:
            by_vt[VT_NAMES[suffix.group(1)]] += count
        else:
            unknown[master] += count
    if unknown:
        names = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:10])
        print(f"VT ERROR {design}: cells of no known threshold voltage: {names}")
        return 2

    total = sum(by_vt.values())
    if total == 0:
        print(f"VT ERROR {design}: no standard cells")
        return 2

    print(f"{'vt':<10}{'cells':>8}{'share':>9}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:<10}{by_vt[vt]:>8}{by_vt[vt] / total:>9.3f}")
    for kind in ("macro", "block", "physical"):
        if aside[kind]:
            print(f"{kind:<10}{aside[kind]:>8}   set aside")

    share = by_vt["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT {verdict} {design}: SLVT {share:.1%} of {total} cells, limit {args.limit:.0%} "
          f"({' '.join(args.files)})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
