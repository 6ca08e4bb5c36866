# the DEF's units are 1,000 to the micron
$1 == "-" && $2 == "u_part3" && $3 == "ckd_part" {
  for (field = 4; field < NF; field++) {
    if ($field == "(") {
      $(field + 1) += 6000
      moved = 1
      break
    }
  }
}
{
  print
}
END {
  if (!moved) {
    exit 1
  }
}
