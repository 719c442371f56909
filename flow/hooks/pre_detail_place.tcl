# Setup repair before legalization

# The stock place stage repairs only slew, capacitance and fanout, so
# setup is repaired here at the slow corner, and detailed placement then
# legalizes the new and resized cells.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
