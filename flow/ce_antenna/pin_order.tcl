# Port order on the west edge of the R0 view, north to south
#
# The north group feeds the read pipeline beside the group 0 SRAM row, the
# south group the RE front end. The middle group is centred on the edge with
# the clock at its middle, so the pin sits near the centre of the block's tree.
# Buses run from bit 0 down.

set pin_groups {
    north {
        hreq_valid hreq_index[*]
        hpart_noise[*]
        hpart_data[*]
    }
    middle {
        cfg_regularization[*] cfg_port_mask[*] cfg_prb_count[*]
        rst_n clk
        scan_en scan_mode scan_in[*] scan_out[*]
        est_status[*] est_done
    }
    south {
        seq_credit seq_valid seq_bits[*]
        re_sym_start re_valid re_data[*]
    }
}
