# Bias of the third top base's tree views (mk/base3.mk): the slice's register means, as for
# release 2.3 (mk/base2.mk). With release 2.3's bias (20 ps at SS, 12 ps at
# FF) the tree left slice 0 8.2 ps late at FF, beyond the trim's reach, and with one level
# more (32 and 24 ps) 7.0 ps late on the final slice, so the copies take every slice two
# buffer levels slower than its mean.
B3_TREE_BIAS_SS := 44
B3_TREE_BIAS_FF := 36
