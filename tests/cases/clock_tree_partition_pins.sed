/^    pin("clk") {$/,/^    }$/{
/timing_type : max_clock_tree_path;/,/^      }$/s/values("[^"]*")/values("96.26690")/
}
