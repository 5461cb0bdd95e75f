# 1 GHz speed grade: settings over each level's own
