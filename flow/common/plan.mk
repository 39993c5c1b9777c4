# written by flow/common/chip_plan.py (make plan); the derivation is in flow/common/plan.rst
PLAN_LANES := 3
PLAN_DIE := 2284.00
PLAN_CORE := 349.92 347.76 1933.92 1931.58
PLAN_BAND_WIDTH := 1383.84
PLAN_BAND_HEIGHT := 449.82
PLAN_WEST_COLUMN := 99.84
PLAN_NORTH_STRIP := 113.40
PLAN_SOUTH_STRIP := 120.96
