# The router times a gate whose inputs carry one net as if those inputs switched together, which
# made such arcs (AOI322xp5 with B1 and B2 on one net) up to 7 ps slower than the kit's tables and
# sign-off's timer give them (run R23). Inputs are timed one at a time, as sign-off times them.
# The open timer has no such setting and reads the same flow scripts, so the command is looked up.
if {[info commands set_joint_inputs] ne ""} {
  set_joint_inputs 0
}
