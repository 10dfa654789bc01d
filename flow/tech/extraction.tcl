# Extraction rules

# Extract with the platform's OpenRCX rules
# The routed stages and the hand-off views time on this extraction, and the
# layer RC table that the earlier stages use is fitted against it. The rules
# hold one process corner, so one SPEF is read at both timing corners.
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
