# Flat netlist with one pin of one clock gate tied: -v gate=INSTANCE -v pin=SE -v value=0
BEGIN { inside = 0; tied = 0 }

$1 ~ /^ICG/ && index($0, "\\" gate " ") > 0 { inside = 1 }

inside {
    tied += sub("\\." pin "\\([^)]*\\)", "." pin "(1'b" value ")")
    if (index($0, ";") > 0)
        inside = 0
}

{ print }

END {
    if (tied != 1) {
        printf "memory_gate_pin_tied: %d %s pins of %s tied\n", tied, pin, gate > "/dev/stderr"
        exit 1
    }
}
