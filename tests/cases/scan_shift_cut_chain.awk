# Cut one scan chain
# Ties the scan input of the hundredth scan flop in the netlist to 0, so the
# chain that holds it loses every flop upstream of the cut.
/^ *SDFH/ {
  flops++
  if (flops == 100) {
    cutting = 1
    print "scan_shift_cut_chain: cutting at " $2 > "/dev/stderr"
  }
}

cutting && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
  cutting = 0
}

{ print }
