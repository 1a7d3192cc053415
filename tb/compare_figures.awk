# figures from runs at several EQ_TAPS: "TAPS NAME VALUE" per line; each
# figure may move by at most 1% from its value at EQ_TAPS 4
{
  value[$1 " " $2] = $3
  names[$2] = 1
}

END {
  bad = 0
  count = split(list, taps, " ")
  for (name in names) {
    for (i = 1; i <= count; i++) {
      key = taps[i] " " name
      base = value["4 " name]
      if (!(key in value) || base == 0) {
        print name " missing at EQ_TAPS " taps[i] " or 4"
        bad = 1
        continue
      }
      change = (value[key] - base) / base
      printf "%-14s EQ_TAPS %d %8d  %+.2f%%\n", name, taps[i], value[key], 100 * change
      if (change > 0.01 || change < -0.01) {
        bad = 1
      }
    }
  }
  if (length(names) < 2) {
    print "figures missing"
    bad = 1
  }
  exit bad
}
