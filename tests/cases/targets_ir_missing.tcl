# Sign-off runs without a drop: the top's is an early run, and the partitions have none
set signoff_runs tests/cases/ir_missing
