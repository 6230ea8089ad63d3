# ==============================================================================
# spare_remove.awk    DEF copy without the first group's XOR spare
# ==============================================================================
# The component goes, with its pins on the tie net and the component count.
BEGIN { gone = "" }

/^COMPONENTS [0-9]+ ;$/ { print "COMPONENTS " $2 - 1 " ;"; next }

gone == "" && $1 == "-" && $2 ~ /^spare_.*_xor2_1$/ { gone = $2; next }

gone != "" { gsub("\\( " gone " [A-Za-z0-9]+ \\) ?", "") }

{ print }
