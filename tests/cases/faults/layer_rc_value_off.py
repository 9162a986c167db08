# Deliberate test bug: the M4 capacitance in the layer values of the 1.1 GHz grade is 15% high, as a
# value fitted on another layout or typed from the wrong row would be. The estimate then puts about
# 15% more capacitance on M4 than extraction finds there.
import pathlib
import re

LAYER = "M4"
SCALE = 1.15

path = pathlib.Path("flow/zrop_1100/layer_rc.tcl")
text = path.read_text()
value = re.compile(rf"^(set_layer_rc -layer {LAYER} -resistance \S+ -capacitance )(\S+)$", re.MULTILINE)
if not value.search(text):
    raise SystemExit(f"{path} gives no capacitance for {LAYER}")
path.write_text(value.sub(lambda match: f"{match.group(1)}{SCALE * float(match.group(2)):.5E}", text))
print(f"{LAYER} capacitance times {SCALE} in {path}")
