source constraints/tmr_part_func.sdc

# A load on a port that the partition does not have.
set_load 10 [get_ports {rsp_data[*]}]
