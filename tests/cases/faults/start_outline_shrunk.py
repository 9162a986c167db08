# Deliberate test bug: the die of the scan-inserted start DEF shrinks by 5% in each direction, which
# puts the starting utilization near 58% with the aspect ratio unchanged.
import pathlib
import re

path = pathlib.Path("build/flow/6_scan_swap.def")
text = path.read_text()


def shrink(match):
    width, height = (round(0.95 * int(value)) for value in match.groups())
    return f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"


text, count = re.subn(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", shrink, text, count=1, flags=re.M)
if count != 1:
    raise SystemExit(f"{path} has no DIEAREA at the origin")
path.write_text(text)
