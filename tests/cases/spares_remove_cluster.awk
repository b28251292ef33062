# Removes the spare clusters whose names match a pattern from a DEF, with their pins on
# nets: awk -v cluster=REGEX. The COMPONENTS count is left as it was.
BEGIN { member = "^spare_" cluster "_[A-Za-z0-9_]+$"; pins = "\\( spare_" cluster "_[A-Za-z0-9_]+ [A-Za-z0-9_]+ \\) ?" }
/^COMPONENTS / { section = "components" }
/^(NETS|SPECIALNETS) / { section = "nets" }
/^END / { section = "" }
section == "components" && $1 == "-" && $2 ~ member { removed++; next }
section == "nets" { gsub(pins, "") }
{ print }
END { if (!removed) { print "no spare cluster " cluster > "/dev/stderr"; exit 1 } }
