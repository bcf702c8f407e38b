# The router's own antenna report of a saved database: each net's ratios and
# the limits that the rules set, for the margin check.
read_db $::env(DESIGN_ODB)
check_antennas -verbose -report_file $::env(ANTENNA_REPORT)
