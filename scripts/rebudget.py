"""Second port budget of a part from its flat timing and the partitions' own
port timing, by the rule of the budget record (Second budget).

usage: rebudget.py FLAT_DIR PORTS_DIR OUT.rst TITLE

FLAT_DIR holds func_slow/ports.tsv and func_fast/ports.tsv of the flat timing,
PORTS_DIR holds LEVEL/func_slow/ports.tsv and LEVEL/func_fast/ports.tsv of
make port-timing. Exits 1 on a missing file, an unparsed line, or a port of
an interface that no path passes in every placement.
"""

import fnmatch
import math
import sys

MARGIN_MAX = 100.0
MARGIN_MIN = 10.0

# interfaces of each partition as ports.sdc groups them: name, direction,
# port patterns, first budget (max, min) in ps, the main part's second
INTERFACES = {
    "spc_chain": [
        ("samples in", "input", ["in_valid", "in_i[*]", "in_q[*]"], 510.0, 0.0),
        ("samples out", "output", ["out_valid", "out_i[*]", "out_q[*]"], 538.8, -12.0),
        ("basis in", "input", ["basis_valid", "basis_pair[*]", "basis_data[*]"], 500.0, 0.0),
        ("basis out", "output", ["basis_advance", "basis_restart"], 538.8, 0.0),
        ("config in", "input", ["rst_n", "run", "ctx_switch", "ctx_id[*]", "cfg_req", "cfg_we", "cfg_addr[*]", "cfg_wdata[*]"], 500.0, 0.0),
        ("config out", "output", ["ctx_done", "p_ready", "cfg_ack", "cfg_err", "cfg_rdata[*]"], 538.8, -11.0),
    ],
    "spc_basis": [
        ("basis out", "output", ["basis*_valid", "basis*_pair[*]", "basis*_data[*]"], 538.8, 0.0),
        ("basis in", "input", ["basis*_advance", "basis*_restart"], 500.0, 0.0),
        ("config in", "input", ["rst_n", "run", "ctx_switch", "ctx_id[*]", "cfg_req", "cfg_we", "cfg_addr[*]", "cfg_wdata[*]"], 500.0, 0.0),
        ("config out", "output", ["ctx_done", "cfg_ack", "cfg_err", "cfg_rdata[*]"], 538.8, -12.0),
    ],
}
PLACEMENTS = {"spc_chain": ["u_chain0", "u_chain1", "u_chain2", "u_chain3"], "spc_basis": ["u_basis"]}


def read_tsv(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"rebudget: {error}")
    if not lines or lines[0].split("\t") != ["instance", "port", "direction", "setup_ps", "hold_ps"]:
        sys.exit(f"rebudget: {path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"rebudget: {path}:{number}: unparsed line")
        instance, port, _, setup, hold = fields
        try:
            values = [None if value == "-" else float(value) for value in (setup, hold)]
        except ValueError:
            sys.exit(f"rebudget: {path}:{number}: unparsed slack")
        rows[(instance, port)] = values
    return rows


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    flat_dir, ports_dir, out_file, title = sys.argv[1:]
    flat_slow = read_tsv(f"{flat_dir}/func_slow/ports.tsv")
    flat_fast = read_tsv(f"{flat_dir}/func_fast/ports.tsv")
    text = [
        f".. Written by scripts/rebudget.py from the flat timing in {flat_dir} and",
        f".. the partitions' port timing in {ports_dir}; not edited by hand.",
        "",
        title,
        "=" * len(title),
        "",
        f"Outside delays and the second budget (ps). Margins {MARGIN_MAX:.0f} ps at the maximum and {MARGIN_MIN:.0f} ps at the minimum,",
        "rounded to whole ps away from the partition's favour, never easier than the first budget.",
        "",
    ]
    changed = 0
    for level, interfaces in INTERFACES.items():
        own_slow = read_tsv(f"{ports_dir}/{level}/func_slow/ports.tsv")
        own_fast = read_tsv(f"{ports_dir}/{level}/func_fast/ports.tsv")
        rows = [["interface", "check", "flat slack", "outside", "first", "second", "margin", "reason"]]
        for name, direction, patterns, first_max, first_min in interfaces:
            ports = sorted(port for (instance, port) in own_slow if instance == level and matches(port, patterns))
            if not ports:
                sys.exit(f"rebudget: {level} {name}: no port matches")
            for check, first, flat_rows, own_rows, column in (("setup", first_max, flat_slow, own_slow, 0),
                                                              ("hold", first_min, flat_fast, own_fast, 1)):
                worst_outside = None
                worst_flat = None
                for port in ports:
                    own = own_rows.get((level, port), [None, None])[column]
                    if own is None:
                        continue
                    for placement in PLACEMENTS[level]:
                        flat = flat_rows.get((placement, port), [None, None])[column]
                        if flat is None:
                            sys.exit(f"rebudget: {placement} {port}: no {check} path in the flat timing")
                        if check == "setup":
                            outside = first + own - flat
                            worse = worst_outside is None or outside > worst_outside
                        else:
                            outside = first - own + flat
                            worse = worst_outside is None or outside < worst_outside
                        if worse:
                            worst_outside = outside
                        worst_flat = flat if worst_flat is None else min(worst_flat, flat)
                if worst_outside is None:
                    sys.exit(f"rebudget: {level} {name}: no {check} path")
                if check == "setup":
                    wanted = math.ceil(worst_outside + MARGIN_MAX)
                    second = max(first, wanted)
                    margin = second - worst_outside
                else:
                    wanted = math.floor(worst_outside - MARGIN_MIN)
                    second = min(first, wanted)
                    margin = worst_outside - second
                if second != first:
                    changed += 1
                    reason = "raised" if check == "setup" else "lowered"
                else:
                    reason = "first kept"
                rows.append([name if check == "setup" else "", check, f"{worst_flat:.1f}", f"{worst_outside:.1f}",
                             f"{first:g}", f"{second:g}", f"{margin:.1f}", reason])
        text += [level, "-" * len(level), ""] + table(rows) + [""]
    text.append(f"{changed} budgets changed.")
    open(out_file, "w").write("\n".join(text) + "\n")
    print(f"rebudget: {out_file}, {changed} budgets changed")


main()
