# Mean insertion limit far below any built tree
# Expect: mean insertion
set limits(mean_ps) 20
