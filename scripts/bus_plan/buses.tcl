# The buses of the bus plan, in its order. Each leg runs from one set of ends to another:
#   ports PATTERNS     block ports
#   pins PATTERNS      partition pins, on every copy
#   regs PATTERNS      top registers by instance name, entered at D and left at Q or QN
#   trace              the registers met first, going back from the far end or on from the
#                      near end
# Patterns are regular expressions on the unescaped name. bits names what is counted: the
# ports or the pins of one copy that match, or the start or end registers of the first leg
# that the leg joins. flat names
# the bus in flat timing's bus table and the mode it is judged in, and route is the plan's
# description.
set buses {
    {command in} {
        legs {
            {ports {^cmd_valid$ {^cmd_data\[}} regs {{^u_intake/in_cmd\[} ^u_intake/in_valid}}
            {regs {^u_intake/ready_q} ports {^cmd_ready$}}
        }
        bits ports
        flat {func {command in}}
        route {west edge pins and the input and ready registers of the west strip, of which the 13 reserved bits of ``cmd_data`` are not read}
    }
    command {
        legs {{regs {{^u_intake/in_cmd\[} ^u_intake/in_valid} regs {{^u_intake/c_cmd\[} ^u_intake/c_valid}}}
        bits end
        flat {func command}
        route {west input register to the check register of the centre column through the west half of the spine}
    }
    {ready control} {
        legs {{trace {} regs {^u_intake/ready_q}}}
        bits end
        flat {func {ready control}}
        route {the registered ``init_done`` of all partitions and the grant stage's hold-back request, after its logic, to the ready register}
    }
    {operation and release, each partition} {
        legs {{trace {} pins {^op_ ^rel_}}}
        bits pins
        flat {func {operation and release}}
        route {op registers of the centre column to the pin edge (``op_*``, ``rel_*``)}
    }
    {root, each partition} {
        legs {{pins {^root_ ^purge_req$ ^init_done$} trace {}}}
        bits pins
        flat {func root}
        route {pin edge to the min-tree (``root_*``, ``purge_req``, ``init_done``), the deadlines through one 28-bit subtractor into the key registers}
    }
    {result, each partition} {
        legs {{pins {^res_} trace {}}}
        bits pins
        flat {func result}
        route {pin edge to the result registers of the centre column (``res_*``), of whose deadline bits the top reads 14}
    }
    response {
        legs {{regs {^cres_} regs {^u_intake/rsp_}}}
        bits end
        flat {func response}
        route {centre result register to the response register of the west strip through the west half of the spine}
    }
    {response out} {
        legs {{regs {^u_intake/rsp_} ports {^rsp_valid$ {^rsp_data\[}}}}
        bits ports
        flat {func {response out}}
        route {response register to the west edge pins}
    }
    expiry {
        legs {{regs {^pres_} regs {^u_cookie/rd1_}}}
        bits end
        flat {func expiry}
        route {centre result register to the cookie read register through the east half of the spine}
    }
    {cookie write} {
        legs {
            {trace {} regs {^u_cookie/wr1_}}
            {regs {^u_cookie/wr1_} regs {^u_cookie/wr2_}}
        }
        bits start
        flat {func {cookie write}}
        route {intake registers to the first cookie write register through the east half of the spine, then a second register before the macro}
    }
    release {
        legs {{regs {^u_fifo/rel_} regs {{^rel_valid\[} {^rel_tenant\[} {^rel_index\[}}}}
        bits start
        flat {func release}
        route {release register of the east logic column through the two spine registers (``rel_leg_*``) to the op registers of the centre column}
    }
    {ECC and FIFO status} {
        legs {{regs {^u_cookie/ecc_ {^u_fifo/stored\[} ^u_fifo/read_pending} regs {^u_regs/}}}
        bits start
        flat {func {ECC and FIFO status}}
        route {corrected and uncorrectable pulses and the FIFO level to the status counters of the centre column}
    }
    {event taken} {
        legs {{ports {^evt_ready$} trace {}}}
        bits ports
        flat {func {event taken}}
        route {``evt_ready`` through the output stage's handshake to its registers and the release strobe register}
    }
    {event out} {
        legs {{trace {} ports {^evt_valid$ {^evt_data\[}}}}
        bits ports
        flat {func {event out}}
        route {output register to the east edge pins over both cookie macros}
    }
    AHB {
        legs {
            {ports {^ahb_hsel$ {^ahb_haddr\[} {^ahb_htrans\[} ^ahb_hwrite$ {^ahb_hsize\[} {^ahb_hwdata\[} ^ahb_hready$} trace {}}
            {trace {} ports {^ahb_hreadyout$ {^ahb_hrdata\[} ^ahb_hresp$}}
        }
        bits ports
        flat {func AHB}
        route {north edge pins and the AHB registers at the north end of the centre column (``ahb_hresp`` is tied low)}
    }
    {configuration image} {
        legs {{regs {{^u_regs/image\[}} trace {}}}
        bits start
        flat {}
        route {AHB image registers to the registers of the tick, credit gate and intake on the core clock, inside the centre column}
    }
    {status image} {
        legs {{regs {{^u_regs/status\[}} regs {{^u_regs/status_fabric\[}}}}
        bits start
        flat {}
        route {tick and counters to the AHB registers, inside the centre column}
    }
    key {
        legs {{regs {{^u_min_tree/g_key\[}} regs {^u_intake/k_}}}
        bits start
        flat {func key}
        route {key registers of the min-tree to the command checks, inside the centre column}
    }
    {core reset, each partition} {
        legs {{regs {{^part_rst_n\[}} pins {^rst_n$}}}
        bits pins
        flat {func {core reset}}
        route {reset register beside the synchronizer to the pin edge}
    }
    {scan, partitions} {
        legs {
            {ports {{^scan_in\[([0-9]|1[0-5])\]$}} pins {{^scan_in\[}}}
            {pins {{^scan_out\[}} ports {{^scan_out\[([0-9]|1[0-5])\]$}}}
        }
        bits ports
        flat {shift scan}
        route {south edge pins up the centre column to the pin edges, timed in the shift mode}
    }
}
