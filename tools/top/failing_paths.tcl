# Failing paths by cause

# The layout tool's own report tells for each failing register whether
# logic, wire or skew takes the time.
report_failing_paths -format tsv -scene $::env(FAILING_SCENE) -max_count 400 \
  -file $::env(FAILING_PATHS_FILE)
