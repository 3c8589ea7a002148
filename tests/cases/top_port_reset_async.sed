/\.rst_sync_n/s/core_port_n/core_sync_n/
