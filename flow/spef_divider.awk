# Copy a parasitics file with '/' as divider and the '/' inside flat cell
# names escaped, since a timer that reads the file under a hierarchical
# netlist would read those as hierarchy. Fails on a divider other than '|' or
# '/', a file without names or nets, and a name with an escaped divider.
/^\*DIVIDER/ { divider = $2; print "*DIVIDER /"; next }
/^\*(NAME_MAP|PORTS|D_NET|POWER_NETS|GROUND_NETS)/ { body = 1 }
body && /\\\|/ { escaped = 1 }
body && !/^\/\// && divider == "|" { gsub("/", "\\/"); gsub("[|]", "/") }
{ print }
END {
  if (divider != "|" && divider != "/") { print "the divider is neither | nor /" > "/dev/stderr"; exit 1 }
  if (!body) { print "no name map or nets" > "/dev/stderr"; exit 1 }
  if (escaped) { print "an escaped divider in a name" > "/dev/stderr"; exit 1 }
}
