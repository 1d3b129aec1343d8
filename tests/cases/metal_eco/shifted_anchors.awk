# Every anchor wire of a branch list moved 50 um to the right and 50 um up,
# off the wires that the branches reach
BEGIN { FS = OFS = "\t" }
/^#/ { print; next }
{ $4 += 50000; $5 += 50000; $6 += 50000; $7 += 50000; print }
