$0 == "*PORTS" { ports = 1 }
ports && $1 == "scan_en" { next }
$1 == "*D_NET" { ports = 0 }
$1 == "*D_NET" && $2 == "*1" { $3 = $3 * 2 }
{ print }
