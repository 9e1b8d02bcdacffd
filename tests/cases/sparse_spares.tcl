source flow/lib/load.tcl
read_db $build/floorplan.odb

# two columns fewer over the band leave rows out of reach, which the plan must refuse
set spare_band_columns 10
source flow/lib/spare_plan.tcl
