# Forwarder proof model

hierarchy -top allier_ecm
flatten

# Cut the configuration bank, the transmit and receive sides, the frame data and the reset
cutpoint allier_ecm/w:cfg_valid allier_ecm/w:cfg_link_up allier_ecm/w:cfg_link_rate
cutpoint allier_ecm/w:cfg_port allier_ecm/w:cfg_prescale
cutpoint allier_ecm/w:close_sent allier_ecm/w:rx_close
cutpoint allier_ecm/w:u_open_queue.sram_read_data
cutpoint allier_ecm/w:rst

# Drop the outputs, so that only the checks keep logic alive
delete -port allier_ecm/o:*
opt_expr
opt_clean

# Move the gated flops onto the core clock with the gate as their enable
memory -nomap
opt -fast
formalff -declockgate
opt_clean

# Check that no latch and one clock are left
select -assert-none allier_ecm/t:$dlatch
select -assert-count 1 allier_ecm/t:$dff allier_ecm/t:$mem_v2 %u %x:+[CLK,WR_CLK,RD_CLK] allier_ecm/t:$dff allier_ecm/t:$mem_v2 %u %d
stat
