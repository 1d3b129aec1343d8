# Partition timing views for the top, every mode in one view
set sdc_mode views
set sdc_views 1
source constraints/hist_part.sdc
