# CLOCK PINS OF THE TOP AND ITS PARTITIONS
$1 == "$scope" {
  path[++depth] = $3
  next
}
$1 == "$upscope" {
  depth--
  next
}
$1 == "$var" && $5 == "clk" {
  name = ""
  if (path[depth] == "dut")
    name = "top"
  else if (path[depth - 1] == "dut" && path[depth] ~ /^u_part[0-9]+$/)
    name = path[depth]
  if (name != "" && !(name in clock)) {
    clock[name] = $4
    names[++count] = name
    watched[$4] = 1
  }
  next
}

# RISING EDGES
/^[01xz]/ {
  id = substr($0, 2)
  if (id in watched) {
    value = substr($0, 1, 1)
    if (level[id] == "0" && value == "1")
      edges[id]++
    level[id] = value
  }
}

END {
  split(expected, wanted, " ")
  for (i in wanted)
    if (!(wanted[i] in clock)) {
      print "ERROR no clk in scope " wanted[i] > "/dev/stderr"
      exit 1
    }
  for (i = 1; i <= count; i++)
    printf "%s %d\n", names[i], edges[clock[names[i]]]
}
