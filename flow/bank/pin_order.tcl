# Pin order of the bank's north edge, west to east, shared by both revisions
#
# The groups follow the top's spine: dispatch and credit from the dispatcher at its west end,
# lookup from the notch, then AXI4-Lite, resets and scan. The clock pin sits between the lookup
# inputs and results.

set pin_order {
    dispatch {
        fill_valid
        fill_set[0:8]
        fill_tag[0:13]
        fill_target[0:29]
        fill_type[0:1]
    }
    credit {
        fill_credit
    }
    lookup {
        lookup_valid
        lookup_addr[0:47]
    }
    clock {
        clk
    }
    result {
        lookup_hit
        lookup_type[0:1]
        lookup_target[0:47]
    }
    axi {
        axi_awvalid
        axi_awready
        axi_awaddr[0:7]
        axi_wvalid
        axi_wready
        axi_wdata[0:31]
        axi_wstrb[0:3]
        axi_bvalid
        axi_bready
        axi_bresp[0:1]
        axi_arvalid
        axi_arready
        axi_araddr[0:7]
        axi_rvalid
        axi_rready
        axi_rdata[0:31]
        axi_rresp[0:1]
    }
    reset {
        rst_n
        axi_aresetn
        clk_axi_phase
    }
    scan {
        scan_en
        scan_in[0:3]
        scan_out[0:3]
    }
}
