export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_FIRST_STAGE_PATTERN = \.stage\[0\]
