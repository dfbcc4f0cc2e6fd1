# Frozen outline

# Die and core in um, fixed at RTL freeze
# The core is the die less one row at the north and south edges.
set die_area {0 0 317.614 211.680}
set core_area {0 0.270 317.614 211.410}
