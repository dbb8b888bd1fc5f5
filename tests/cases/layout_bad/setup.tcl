source flow/fma_slot/setup.tcl

set pin_edges {
    south {
        {op_a}
        {clk scan_en scan_in scan_out}
        {res_value}
    }
    west {{cy_in}}
    east {{cy_out}}
}
set interleaved_groups {}
