# read the LEF twice: the first pass keeps the two pins' port shapes, the second exchanges them
BEGIN {
  other["bus_data[0]"] = "bus_data[1]"
  other["bus_data[1]"] = "bus_data[0]"
}

$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin { pin = "" }

NR == FNR {
  if (pin in other) {
    if ($1 == "PORT") { inside = 1; next }
    if ($1 == "END" && NF == 1 && inside) { inside = 0; next }
    if (inside) shapes[pin] = shapes[pin] $0 "\n"
  }
  next
}

pin in other && $1 == "PORT" {
  print
  printf "%s", shapes[other[pin]]
  skipping = 1
  next
}
skipping && $1 == "END" && NF == 1 { skipping = 0 }
skipping { next }
{ print }
