# Sum a flat cell-usage report ("count area cell" lines) into the figures of a run record.
# Macros and hardened blocks are counted apart and left out of cells and area.
$3 ~ /^sky130_fd_sc_hd__/ {
  cell = $3
  sub(/^sky130_fd_sc_hd__/, "", cell)
  sub(/_[0-9]+$/, "", cell)
  cells += $1
  area += $2
  if (cell ~ /^(s?e?df|df)/) flops += $1
  else if (cell ~ /^s?dlclkp/) gates += $1
  else if (cell ~ /^(buf|clkbuf)$/) buffers += $1
  else if (cell == "conb") ties += $1
  next
}
NF == 3 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9.]+$/ && $3 !~ /^(ports|port|cells)$/ {
  macros += $1
  names = names " " $3 "=" $1
}
END {
  if (cells == 0) {
    print "cell_counts: no standard cells found" > "/dev/stderr"
    exit 1
  }
  printf "level %s\n", level
  printf "cells %d\n", cells
  printf "flops %d\n", flops
  printf "clock_gates %d\n", gates
  printf "buffers %d\n", buffers
  printf "ties %d\n", ties
  printf "logic_cells %d\n", cells - buffers - ties
  printf "cell_area_um2 %.1f\n", area
  printf "macros %d%s\n", macros, names
}
