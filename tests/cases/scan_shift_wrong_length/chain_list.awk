# chain 5 listed one flop short
NR > 1 && $1 == 5 {
  $3 = $3 - 1
}
{
  print
}
