# SCAN SHIFT MODE
# Shift runs every clock at 100 MHz at both speed grades.
source [file join [file dirname [info script]] .. zrop_shift.sdc]
