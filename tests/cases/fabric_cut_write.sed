# data-phase write no longer gated by the fabric reset pin
s/^\( *assign data_write = cap_valid && cap_write && hrst_n\) && hresetn;/\1;/
