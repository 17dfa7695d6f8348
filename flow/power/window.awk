# CLOCK PIN OF THE PARTITION
/^\$scope module u_part0 / { inside = 1 }
inside && clock == "" && $1 == "$var" && $5 == "clk" { clock = $4 }

# SIMULATION MODEL VARIABLES
# read_vcd has no case for a real value and takes the identifier after it as a change of its own. An identifier
# that starts with # stops the read at stoll, and one that starts with U, X or b corrupts another net. The only
# real variables are the SRAM model's clock edge times, so they are left out and counted.
$1 == "$var" && $2 == "real" {
  real[$4] = 1
  reals++
  next
}
$1 == "$var" { bits[$4] = 1 }
$1 == "$enddefinitions" {
  for (id in real)
    if (id in bits) {
      print "ERROR VCD identifier " id " is both real and a net" > "/dev/stderr"
      failed = 1
      exit 1
    }
  values = 1
}
values && /^r/ && ($2 in real) {
  changes++
  next
}
values && $0 != "" && index("01xzXZbB#$", substr($0, 1, 1)) == 0 {
  print "ERROR VCD value change that read_vcd cannot take: " $0 > "/dev/stderr"
  failed = 1
  exit 1
}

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
  if (failed)
    exit 1
  if (!done) {
    print "ERROR VCD ends before " end > "/dev/stderr"
    exit 1
  }
  printf "%d %.1f\n", edges, (end - first) / 1000 > summary
  printf "dropped real %d %d\n", reals, changes > summary
}
