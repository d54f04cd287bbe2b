# registers whose next state the release 1.1 change alters, by instance name
# (fnmatch patterns; new registers are taken without being listed)

# numbered training frame: step number in beat 0 bits 7:0, 0x3C78 in beat 3
g_link[[]?].u_link_tx/frame_q[[][0-7]]*
g_link[[]?].u_link_tx/frame_q[[]4[89]]*
g_link[[]?].u_link_tx/frame_q[[]5[0-5]]*

# alignment status against the numbered or fixed frame
g_link[[]?].u_link_rx/aligned_q*
g_link[[]?].u_link_rx/seen_q*

# read data: ID revision in bits 1:0, fixed_frame of LINK_CTRL in bit 2
u_packet/response_q[[][0-2]]*
