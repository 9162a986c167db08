# Deliberate test bug: the die of the compact level's scan-inserted start DEF grows by 7.5% in each
# direction, which puts the starting utilization near 52% with the aspect ratio unchanged.
import pathlib
import re

path = pathlib.Path("build/zrop_compact/flow/6_scan_swap.def")
text = path.read_text()


def grow(match):
    width, height = (round(1.075 * int(value)) for value in match.groups())
    return f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"


text, count = re.subn(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", grow, text, count=1, flags=re.M)
if count != 1:
    raise SystemExit(f"{path} has no DIEAREA at the origin")
path.write_text(text)
