#!/usr/bin/env python3
"""Rank the forward clock chains of forward_chain_search.sh by their worst TX window and DAC figure.

Usage: forward_chain_rank.py OUT_DIR [ROWS]
The score is the least of the window's setup and hold sides at SS and FF (both groups) and of the DAC
hold side less 7 ps, the gap between this mean-arrival figure and the integration check's derated one
on signoff-04 (-9.9 against -16.5 ps at SS).
"""
import re
import sys

FIELDS = r"(?:su|ho|high|dmin|dac|clk_e|clk_l)\s+(-?[\d.]+)"


def load(path):
    table = {}
    base = None
    with open(path) as text:
        for line in text:
            if line.startswith(("CAND", "BASE")):
                name, values = line.split("::")
                numbers = [float(x) for x in re.findall(FIELDS, values)]
                if len(numbers) != 14:
                    sys.exit(f"forward_chain_rank: unparsed line in {path}: {line.strip()}")
                entry = (numbers[:7], numbers[7:])
                if line.startswith("BASE"):
                    base = (" ".join(n.split("_")[0] for n in name.split()[1:]), entry)
                else:
                    table[name[5:].strip()] = entry
    if not table or base is None:
        sys.exit(f"forward_chain_rank: no chains in {path}")
    return table, base


def figures(slow, fast):
    su_s = min(slow[0][0], slow[1][0]); ho_s = min(slow[0][1], slow[1][1]); dac_s = min(slow[0][4], slow[1][4])
    su_f = min(fast[0][0], fast[1][0]); ho_f = min(fast[0][1], fast[1][1]); dac_f = min(fast[0][4], fast[1][4])
    score = min(su_s, ho_s, su_f, ho_f, dac_s - 7, dac_f - 7)
    return score, su_s, ho_s, dac_s, slow[0][2], su_f, ho_f, dac_f, fast[0][2]


def main():
    out = sys.argv[1]
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 15
    slow, slow_base = load(f"{out}/chains_slow.log")
    fast, fast_base = load(f"{out}/chains_fast.log")
    if slow.keys() != fast.keys():
        sys.exit("forward_chain_rank: the corners timed different chains")
    fmt = "%6.1f  %-36s | %6.1f %6.1f %6.1f %6.1f | %6.1f %6.1f %6.1f %6.1f"
    head = "%6s  %-36s | %6s %6s %6s %6s | %6s %6s %6s %6s" % (
        "score", "chain (stages 0-3, output buffer)", "su_SS", "ho_SS", "dac_SS", "hi_SS",
        "su_FF", "ho_FF", "dac_FF", "hi_FF")
    print(f"# Forward clock chains ranked by flow/studies/forward_chain_rank.py from {out}")
    print("# su and ho: TX window setup and hold sides (ps), dac: DAC hold side on mean arrivals (ps),")
    print("# hi: clock high time at the pins (ps); worst of both groups")
    print(head)
    print(fmt % ((*figures(slow_base[1], fast_base[1])[:1], "database: " + slow_base[0]) + figures(slow_base[1], fast_base[1])[1:]))
    ranked = sorted(((figures(slow[k], fast[k]), k) for k in slow), key=lambda r: -r[0][0])
    print(f"# best {rows} of {len(ranked)} by score")
    for fig, name in ranked[:rows]:
        print(fmt % ((fig[0], name) + fig[1:]))
    window = sorted(((figures(slow[k], fast[k]), k) for k in slow), key=lambda r: -min(r[0][1], r[0][2], r[0][5], r[0][6]))
    print(f"# best {rows} of {len(window)} by the TX window alone")
    for fig, name in window[:rows]:
        print(fmt % ((fig[0], name) + fig[1:]))
    passing = [k for fig, k in window if min(fig[1], fig[2], fig[5], fig[6]) >= 0]
    print(f"# {len(passing)} of {len(window)} chains meet the TX window at both corners")


if __name__ == "__main__":
    main()
