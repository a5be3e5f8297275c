# Setup of a_enable[3] to clk on a rising input, 47.6 ps (5% of the period) longer

/^ *pin\(/ {
  port = ($0 ~ /pin\("a_enable\[3\]"\)/)
}

port && /timing_type : setup_rising/ {
  setup = 1
}

setup && /rise_constraint\(/ {
  table = 1
}

table && /"/ {
  rest = $0
  moved = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
    moved = moved substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 47.6)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = moved rest
}

table && /\);/ {
  table = 0
  setup = 0
  port = 0
}

{
  print
}
