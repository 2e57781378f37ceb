# Start flag on vx_tuser[1]: spare cells and their connections
#
# cell  pin  net  RTL signal of market_pag_stream_out that the net carries
# A net named eco_* is new. A pin on net "-" is left open.

# Group 88, beside the slice's source: the first-beat term and the skid mux
spare_88_nand2      A   u_stream_out/_0000_   ~in_packet
spare_88_nand2      B   rb_ready              ~readback_valid
spare_88_nand2      Y   eco_source_busy       in_packet | readback_valid
spare_88_nor2       A   u_reducer/_0000_      ~vb_valid
spare_88_nor2       B   eco_source_busy       in_packet | readback_valid
spare_88_nor2       Y   eco_source_first      source_first
spare_88_inverter1  A   eco_skid_first_n      ~skid_first
spare_88_inverter1  Y   eco_skid_first        skid_first
spare_88_ao22       A1  u_stream_out/_0550_   skid_valid
spare_88_ao22       A2  eco_skid_first        skid_first
spare_88_ao22       B1  u_stream_out/_0001_   ~skid_valid
spare_88_ao22       B2  eco_source_first      source_first
spare_88_ao22       Y   eco_first_pending     first_pending
spare_88_inverter2  A   rst_back              rst
spare_88_inverter2  Y   eco_rst_n             ~rst

# Group 77: the skid entry's flag, its scan mux, and the port entry's loads
spare_77_flop       D   eco_skid_first_d      skid_first next value (scan_en ? scan chain : first_pending)
spare_77_flop       QN  eco_skid_first_n      ~skid_first
spare_77_ao22       A1  net12804              scan_en
spare_77_ao22       A2  u_stream_out/_0032_   scan chain, ~skid_data[12]
spare_77_ao22       B1  eco_scan_en_n_skid    ~scan_en
spare_77_ao22       B2  eco_first_pending     first_pending
spare_77_ao22       Y   eco_skid_first_d      skid_first next value
spare_77_inverter1  A   net12804              scan_en
spare_77_inverter1  Y   eco_scan_en_n_skid    ~scan_en
spare_77_nand2      A   eco_rst_n             ~rst
spare_77_nand2      B   eco_first_pending     first_pending
spare_77_nand2      Y   eco_first_loaded_n    ~(~rst & first_pending)
spare_77_inverter2  A   u_stream_out/_0002_   ~main_valid
spare_77_inverter2  Y   eco_main_valid        main_valid
spare_77_nor2       A   u_stream_out/_0002_   ~main_valid
spare_77_nor2       B   u_stream_out/_0912_   ~port_block
spare_77_nor2       Y   eco_port_blocked      main_valid & port_block
u_stream_out/skid_data\[7\]$_DFFE_PN_  SI  eco_skid_first_n  scan chain, ~skid_first

# Group 66: the port flag's next value with vx_tready low
spare_66_ao22       A1  u_stream_out/_0002_   ~main_valid
spare_66_ao22       A2  eco_first_loaded_n    ~(~rst & first_pending)
spare_66_ao22       B1  eco_main_valid        main_valid
spare_66_ao22       B2  eco_first_held_n      ~(~rst & main_first)
spare_66_ao22       Y   eco_first_if_stalled_n  ~first_if_stalled

# Group 108: the port flag's next value with vx_tready high
spare_108_inverter1 A   eco_port_blocked      main_valid & port_block
spare_108_inverter1 Y   eco_port_blocked_n    ~(main_valid & port_block)
spare_108_ao22      A1  eco_port_blocked_n    ~(main_valid & port_block)
spare_108_ao22      A2  eco_first_loaded_n    ~(~rst & first_pending)
spare_108_ao22      B1  eco_port_blocked      main_valid & port_block
spare_108_ao22      B2  eco_first_held_n      ~(~rst & main_first)
spare_108_ao22      Y   eco_first_if_ready_n  ~first_if_ready

# Group 109, nearest vx_tready's input buffer: the one cell that vx_tready selects in
spare_109_inverter1 A   net12132              vx_tready
spare_109_inverter1 Y   eco_tready_n          ~vx_tready
spare_109_ao22      A1  net12132              vx_tready
spare_109_ao22      A2  eco_first_if_ready_n  ~first_if_ready
spare_109_ao22      B1  eco_tready_n          ~vx_tready
spare_109_ao22      B2  eco_first_if_stalled_n  ~first_if_stalled
spare_109_ao22      Y   eco_first_next_n      ~main_first next value

# Group 98, on a port registers' clock leaf: the port flag, its scan mux and the port buffer
spare_98_flop       D   eco_first_d           ~main_first next value (scan_en ? scan chain : ~main_first next value)
spare_98_flop       QN  eco_first             main_first
spare_98_ao22       A1  net12785              scan_en
spare_98_ao22       A2  u_stream_out/_0031_   scan chain, ~skid_data[125]
spare_98_ao22       B1  eco_scan_en_n_first   ~scan_en
spare_98_ao22       B2  eco_first_next_n      ~main_first next value
spare_98_ao22       Y   eco_first_d           ~main_first next value
spare_98_inverter1  A   net12785              scan_en
spare_98_inverter1  Y   eco_scan_en_n_first   ~scan_en
spare_98_nand2      A   eco_rst_n             ~rst
spare_98_nand2      B   eco_first             main_first
spare_98_nand2      Y   eco_first_held_n      ~(~rst & main_first)
spare_98_buffer     A   eco_first             main_first
spare_98_buffer     Y   vx_tuser[1]           vx_tuser[1]
u_stream_out/skid_data\[124\]$_DFFE_PN_  SI  eco_first  scan chain, main_first

# The released constant driver of vx_tuser[1]
u_stream_out/_2153_  Y  -                     vx_tuser[1] until release 1.1
