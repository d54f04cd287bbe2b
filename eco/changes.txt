# release 1.4: LINK_STATUS bit dropped and ID revision 0x03, on spare cells only
#
# Each line is a gate on a spare of the given kind: kind, name, then pin=net. A net is a
# new net of the change (a plain name), a net of the base database (_NNNNNN_), or a cell
# pin of the base database (pin:CELL/PIN, the net on that pin). Base nets are named as
# the base release's synthesis named them, and each is checked against its driver.
# "check NET CELL" states the function of the cell that drives a base net. "rewire CELL/PIN NET"
# moves a pin of a base cell onto a new net. "chain_after CELL NET" moves the scan chain's
# next hop after CELL onto NET, so that a new flop joins the chain there.

# shared nets of the three receivers: status phase S and its complement
check _052641_ INV
check _052640_ OR2

# link 0: dropped = en & (dropped | aligned & training & ~match) at the status phase.
# Each new flop is clocked from the leaf of its link's aligned register and joins a chain
# of 1,209 flops after the flop of that chain nearest to it, behind a spare delay cell.
# D = H | K & ~t, where H = Q & (E | ~S), K = S & E & aligned & training, E = ~reset & en,
# so that the late frame compare t passes one gate. Link 0's database carries ~E, the
# others' E.
check _038690_ AND3
check _037929_ OR2
inv   l0_e   A=_037929_ Y=l0_e
nor2  l0_at  A=pin:g_link[0].u_link_rx/aligned_q/QN B=pin:u_config/link_training[0]/QN Y=l0_at
nor2  l0_se  A=_052640_ B=_037929_ Y=l0_se
nand2 l0_nk  A=l0_at B=l0_se Y=l0_nk
nor2  l0_sne A=_052640_ B=l0_e Y=l0_sne
nor2  l0_h   A=l0_sne B=l0_qn Y=l0_h
inv   l0_nh  A=l0_h Y=l0_nh
oai21 l0_d   A1=l0_nk A2=_038690_ B=l0_nh Y=l0_d
hb    l0_si  A=pin:u_exchange/vector[642]/QN Y=l0_si
sdfh  l0_reg D=l0_d SI=l0_si SE=pin:g_link[0].u_link_rx/aligned_q/SE CLK=pin:g_link[0].u_link_rx/aligned_q/CLK QN=l0_qn
chain_after u_exchange/vector[642] l0_qn
inv   l0_q   A=l0_qn Y=l0_q

# link 1
check _038604_ AND4
check _038040_ AND2
inv   l1_ne  A=_038040_ Y=l1_ne
nor2  l1_at  A=pin:g_link[1].u_link_rx/aligned_q/QN B=pin:u_config/link_training[1]/QN Y=l1_at
nor2  l1_se  A=_052640_ B=l1_ne Y=l1_se
nand2 l1_nk  A=l1_at B=l1_se Y=l1_nk
nor2  l1_sne A=_052640_ B=_038040_ Y=l1_sne
nor2  l1_h   A=l1_sne B=l1_qn Y=l1_h
inv   l1_nh  A=l1_h Y=l1_nh
oai21 l1_d   A1=l1_nk A2=_038604_ B=l1_nh Y=l1_d
hb    l1_si  A=pin:u_exchange/vector[640]/QN Y=l1_si
sdfh  l1_reg D=l1_d SI=l1_si SE=pin:g_link[1].u_link_rx/aligned_q/SE CLK=pin:g_link[1].u_link_rx/aligned_q/CLK QN=l1_qn
chain_after u_exchange/vector[640] l1_qn
inv   l1_q   A=l1_qn Y=l1_q

# link 2
check _038602_ AND5
check _038006_ AND2
inv   l2_ne  A=_038006_ Y=l2_ne
nor2  l2_at  A=pin:g_link[2].u_link_rx/aligned_q/QN B=pin:u_config/link_training[2]/QN Y=l2_at
nor2  l2_se  A=_052640_ B=l2_ne Y=l2_se
nand2 l2_nk  A=l2_at B=l2_se Y=l2_nk
nor2  l2_sne A=_052640_ B=_038006_ Y=l2_sne
nor2  l2_h   A=l2_sne B=l2_qn Y=l2_h
inv   l2_nh  A=l2_h Y=l2_nh
oai21 l2_d   A1=l2_nk A2=_038602_ B=l2_nh Y=l2_d
hb    l2_si  A=pin:u_local/local_bits[18]/QN Y=l2_si
sdfh  l2_reg D=l2_d SI=l2_si SE=pin:g_link[2].u_link_rx/aligned_q/SE CLK=pin:g_link[2].u_link_rx/aligned_q/CLK QN=l2_qn
chain_after u_local/local_bits[18] l2_qn
inv   l2_q   A=l2_qn Y=l2_q

# read data bit 2: LINK_STATUS[k] dropped, on a configuration read that loads the response
# register (ld), with the address decode of 0x18 + k on cfg_addr[4:0]
check _024567_ INV
check _073846_ AND2
check _042446_ NAND2
check _042474_ AND2
check _042482_ AND2
check _081067_ AO33
inv   r_m0   A=_042446_ Y=r_m0
inv   r_a1   A=pin:u_packet/cfg_addr[1]/QN Y=r_a1
nor2  r2_m1  A=r_a1 B=pin:u_packet/cfg_addr[0]/QN Y=r2_m1
ao22  r2_u   A1=r_m0 A2=l0_q B1=r2_m1 B2=l1_q Y=r2_u
aoi21 r2_nm  A1=_042474_ A2=l2_q B=r2_u Y=r2_nm
nand2 r_g    A=pin:u_packet/target_q[1]/QN B=pin:u_packet/target_q[2]/QN Y=r_g
nor2  r_h    A=r_g B=pin:u_packet/target_q[0]/QN Y=r_h
nand2 r_j    A=r_h B=_073846_ Y=r_j
nor2  r2_k   A=r_j B=pin:u_packet/cfg_addr[4]/QN Y=r2_k
nand2 r2_l   A=r2_k B=_042482_ Y=r2_l
nor2  r2_x   A=r2_l B=r2_nm Y=r2_x
aoi21 r2_n   A1=_024567_ A2=r2_x B=_081067_ Y=r2_n
inv   r2_d   A=r2_n Y=r2_d
rewire u_packet/response_q[2]/D r2_d

# read data bit 0: ID revision 0x03 at cfg_addr[4:0] = 0
check _081066_ AO33
nand2 r0_v   A=pin:u_packet/cfg_addr[4]/QN B=pin:u_packet/cfg_addr[3]/QN Y=r0_v
nand2 r0_w   A=pin:u_packet/cfg_addr[2]/QN B=r_m0 Y=r0_w
nor2  r0_y   A=r0_v B=r0_w Y=r0_y
inv   r0_ny  A=r0_y Y=r0_ny
nor2  r0_x   A=r0_ny B=r_j Y=r0_x
aoi21 r0_n   A1=_024567_ A2=r0_x B=_081066_ Y=r0_n
inv   r0_d   A=r0_n Y=r0_d
rewire u_packet/response_q[0]/D r0_d
