# ==============================================================================
# spare_move.awk    DEF copy with the first spare flop one site east
# ==============================================================================
BEGIN { moved = 0 }

!moved && $1 == "-" && $2 ~ /^spare_.*_dffhqn_1$/ {
  for (field = 3; field <= NF; field++) {
    if ($field == "FIXED") {
      $(field + 2) += 54
      moved = 1
    }
  }
}

{ print }
