# The scheduler's run is missing
dict set runs xbar_sched tests/cases/no_scheduler_run
