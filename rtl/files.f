rtl/sync_2ff.v
rtl/reset_sync.v
rtl/reset_sync_copies.v
rtl/clock_gate.v
rtl/sram_64x256.v
rtl/sram_256x128.v
rtl/rx_lane.v
rtl/rx_elastic_buffer.v
rtl/rx_deskew.v
rtl/rx_align.v
rtl/rx_crc.v
rtl/rx_frame.v
rtl/rx_unpack.v
rtl/rx_queue.v
rtl/rx_drain.v
rtl/rx_path.v
rtl/tx_ingress.v
rtl/tx_queue.v
rtl/tx_pack.v
rtl/tx_crc.v
rtl/replay.v
rtl/tx_stripe.v
rtl/tx_lane_fifo.v
rtl/tx_path.v
rtl/link_ctrl.v
rtl/reg_port.v
rtl/csr.v
rtl/isl_link.v
