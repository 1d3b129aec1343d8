# Every anchor wire of a branch list moved 20 um to the right, off the wires
# that the branches reach
BEGIN { FS = OFS = "\t" }
/^#/ { print; next }
{ $4 += 20000; $6 += 20000; print }
