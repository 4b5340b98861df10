# Sign-off runs whose drops break the split: the tile's VDD is over its 1.0%, and the
# top's VDD with it is over 2.5%
set signoff_runs tests/cases/ir_over
