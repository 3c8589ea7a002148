/timing_type : min_clock_tree_path;/,/^      }$/s/values("/values(/
