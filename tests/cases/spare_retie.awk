# ==============================================================================
# spare_retie.awk    DEF copy with one NAND input on the high tie
# ==============================================================================
# Pin A of the first group's NAND leaves that group's low net for its high net.
BEGIN { cell = "" }

cell == "" && $1 == "-" && $2 ~ /^spare_.*_nand2_1$/ { cell = $2; group = $2; sub(/_nand2_1$/, "", group) }

cell != "" && $1 == "-" && $2 == group "_low" { low = 1 }
low && sub("\\( " cell " A \\) ?", "") { low = 0 }
low && /;$/ { low = 0 }

cell != "" && $1 == "-" && $2 == group "_high" { sub(/ \( /, " ( " cell " A ) ( ") }

{ print }
