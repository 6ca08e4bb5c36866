/^ *pin\("rst_core_n"\) *\{/ { skipping = 1; depth = 0 }
skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) skipping = 0
  next
}
/^ *pin\("rdi_ready"\) *\{/ { flip = 1 }
flip && /direction : output;/ { sub(/output/, "input"); flip = 0 }
{ print }
