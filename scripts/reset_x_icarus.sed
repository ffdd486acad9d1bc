# ICARUS 13 WORKAROUNDS
# Each rewrite keeps the logic exactly and is made on the simulation copy of the RTL only.

# Icarus rejects the later port selects of an instance whose port holds a conditional on an
# inline genvar (dmap_estimator), so the genvar is declared ahead of the loop.
s/^\( *\)for (genvar m = \(.*\) begin : gen_table$/\1genvar m;\n\1for (m = \2 begin : gen_table/

# Icarus takes no variable index on the outer dimension of a packed array with a further
# select (dmap_lane_minimum), so the row is shifted down to the bit instead.
/pick\[i\] = pick\[i\] &&/s/not_above\[\([ij]\)\]\[\([ij]\)\]/((not_above[\1] >> \2) \& 1'b1)/
