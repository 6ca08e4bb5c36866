/^\*D_NET / {
  count++
  dropping = (count % 50 == 0)
  dropped += dropping
}
!dropping {
  print
}
/^\*END/ {
  dropping = 0
}
END {
  if (dropped == 0) {
    exit 1
  }
}
