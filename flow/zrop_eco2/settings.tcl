# REPAIR
set scan_tree_repair 1
