# Deliberate test bug: one register of the start layout that the ECO does not touch is moved by one
# site in the ECO's final DEF, as a careless legalization would do.
import pathlib
import re

path = pathlib.Path("build/eco1/layout/zrop.def")
lines = path.read_text().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
register = re.compile(r"^(\s*- u_regs\S+ SDFH\w+ .*PLACED \( )(\d+) (\d+ \) \w+ ;)$")
for i in range(start + 1, end):
    match = register.match(lines[i])
    if match:
        lines[i] = f"{match.group(1)}{int(match.group(2)) + 54} {match.group(3)}"
        print(f"moved {lines[i].split()[1]} by one site")
        break
else:
    raise SystemExit("no register of u_regs found in the DEF")
path.write_text("\n".join(lines))
