# Deliberate test bug: one net of the clock tree, above its clock gates, gets five times its
# extracted resistance and capacitance, as a detour on a thin layer would give it. The registers
# behind it then clock about 120 ps late.
import pathlib

NET = "clknet_leaf_0_clock_tap_net"
SCALE = 5.0

path = pathlib.Path("build/flow/final/zrop.spef")
lines = path.read_text().split("\n")
index = next(line.split()[0] for line in lines if line.endswith(f" {NET}") and line.startswith("*"))
start = lines.index(next(line for line in lines if line.startswith(f"*D_NET {index} ")))
end = lines.index("*END", start)


def scaled(value):
    return f"{SCALE * float(value):.6g}"


lines[start] = f"*D_NET {index} {scaled(lines[start].split()[2])}"
section = None
for i in range(start + 1, end):
    words = lines[i].split()
    if words and words[0] in ("*CONN", "*CAP", "*RES"):
        section = words[0]
    elif section in ("*CAP", "*RES") and len(words) >= 3:
        words[-1] = scaled(words[-1])
        lines[i] = " ".join(words)
path.write_text("\n".join(lines))
