# Deliberate test bug: every LVT logic cell of the final DEF becomes its SLVT twin, as if repair had
# been let use SLVT freely. Fill, decap and tap cells keep their names, so they stay out of the count.
import pathlib
import re

path = pathlib.Path("build/flow/final/zrop.def")
lines = path.read_text().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
logic = re.compile(r"^(\s*- \S+ (?!DECAP|FILL|TAPCELL)\w+_ASAP7_75t_)L ")
for i in range(start + 1, end):
    lines[i] = logic.sub(r"\1SL ", lines[i])
path.write_text("\n".join(lines))
