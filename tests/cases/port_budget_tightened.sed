s/^set_output_delay {\*}\$core_outside -max 588 \[concat \$root_outputs \$result_outputs\]$/set_output_delay {*}$core_outside -max 100 [concat $root_outputs $result_outputs]/
