"""Sum a table of instance power (sign-off's or the estimate's) by kind of cell."""
import collections
import re
import sys

KINDS = (
    ("registers", lambda inst, cell: re.match(r"(SDF|DFF)", cell)),
    ("clock buffers and inverters", lambda inst, cell: inst.startswith("clkbuf") or "clk_invert" in inst),
    ("clock gates", lambda inst, cell: cell.startswith("ICG")),
    ("hold buffers", lambda inst, cell: inst.startswith("hold")),
    ("input port buffers", lambda inst, cell: inst.startswith(("input", "port_input"))),
    ("output port buffers", lambda inst, cell: inst.startswith("output")),
    ("other buffers", lambda inst, cell: re.match(r"(BUF|HB)", cell)),
    ("logic", lambda inst, cell: True),
)

totals = collections.defaultdict(lambda: [0.0, 0])
with open(sys.argv[1]) as table:
    next(table)
    for line in table:
        inst, cell, _, _, _, total = line.rstrip("\n").split("\t")
        if float(total) == 0.0 and re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            continue
        kind = next(name for name, match in KINDS if match(inst, cell))
        totals[kind][0] += float(total)
        totals[kind][1] += 1

for name, _ in KINDS:
    power, count = totals[name]
    print(f"{name:30s} {power * 1e3:8.3f} mW {count:7d}")
print(f"{'total':30s} {sum(power for power, _ in totals.values()) * 1e3:8.3f} mW")
