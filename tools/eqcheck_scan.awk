# Scan off for the equivalence check

# Find the scan pads
/^ *[A-Za-z0-9_]+ +\\?u_pad_scan_(out_[0-9]+|en) *\(/ {
    inside = $2
    if (inside ~ /scan_out/) pads++
}

# Drive the scan outputs with 0, as the RTL does
inside ~ /scan_out/ && /\.c2p *\(/ {
    if (sub(/\.c2p *\([^)]*\)/, ".c2p(1'b0)")) outputs++
}

# Cut the scan enable from its pad
# The checker keeps the pads as black boxes, so a constant on the scan_en port would stop at the
# pad. Tie the core side of the pad to 0 instead.
inside ~ /scan_en/ && match($0, /\.p2c *\([^)]*\)/) {
    net = substr($0, RSTART, RLENGTH)
    sub(/^\.p2c *\(/, "", net)
    sub(/\)$/, "", net)
    sub(/\.p2c *\([^)]*\)/, ".p2c()")
    enables++
}

inside && /\);/ { inside = "" }

/^ *endmodule/ && enables == 1 && net != "" { print "  assign " net " = 1'b0;" }

{ print }

# Refuse a netlist whose scan pads were not all found
END {
    if (pads == 0 || outputs != pads || enables != 1 || net == "") {
        printf "equivalence: scan pads not found as expected (%d scan_out pads, %d tied, %d scan_en pads)\n",
            pads, outputs, enables > "/dev/stderr"
        exit 1
    }
    printf "equivalence: %d scan_out pads and the scan_en net %s tied to 0\n", outputs, net > "/dev/stderr"
}
