# CLOCK PIN OF THE PARTITION
/^\$scope module u_part0 / { inside = 1 }
inside && clock == "" && $1 == "$var" && $5 == "clk" { clock = $4 }

# CUT AT THE WINDOW'S END
/^#/ {
  time = substr($0, 2) + 0
  if (first == "")
    first = time
  if (time > end) {
    print "#" end
    done = 1
    exit
  }
}

# RISING EDGES
clock != "" && ($0 == "0" clock || $0 == "1" clock) {
  value = substr($0, 1, 1)
  if (level == "0" && value == "1")
    edges++
  level = value
}

{ print }

END {
  if (!done) {
    print "ERROR VCD ends before " end > "/dev/stderr"
    exit 1
  }
  printf "%d %.1f\n", edges, (end - first) / 1000 > summary
}
