# Mean insertion limit far below any built tree
# Expect: clock_report.mean_insertion
set limits(mean_ps) 20
