# Pin order of the top level, shared by both revisions
#
# Ports are listed along each edge in the direction that the placement walks it: the west edge
# from south to north over its full height, the south edge from west to east under the west
# column, and the two inner edges of the notch away from its inner corner.

set pin_order {
    west {
        fill_data[0:255]
        fill_valid
        fill_ready
        fill_addr[0:47]
        fill_data[256:511]
    }
    notch_vertical {
        lookup_valid
        lookup_addr[0:47]
    }
    notch_horizontal {
        lookup_resp_valid
        lookup_hit
        lookup_type[0:1]
        lookup_target[0:47]
    }
    south {
        scan_in[0:3]
        scan_out[0:3]
        scan_en
        rst_n
        clk
        axi_aresetn
        clk_axi_phase
        axi_awvalid
        axi_awready
        axi_awaddr[0:11]
        axi_wvalid
        axi_wready
        axi_wdata[0:31]
        axi_wstrb[0:3]
        axi_bvalid
        axi_bready
        axi_bresp[0:1]
        axi_arvalid
        axi_arready
        axi_araddr[0:11]
        axi_rvalid
        axi_rready
        axi_rdata[0:31]
        axi_rresp[0:1]
    }
}
