# release 1.4: LINK_STATUS bit dropped and ID revision 0x03, on spare cells only
#
# Each line is a gate on a spare of the given kind: kind, name, then pin=net. A net is a
# new net of the change (a plain name), a net of the base database (_NNNNNN_), or a cell
# pin of the base database (pin:CELL/PIN, the net on that pin). Base nets are named as
# the base release's synthesis named them, and each is checked against its driver.
# "check NET CELL" states the function of the cell that drives a base net. "rewire CELL/PIN NET"
# moves a pin of a base cell onto a new net. "chain_after CELL NET" moves the scan chain's
# next hop after CELL onto NET, so that a new flop joins the chain there. near=NET puts a
# gate on the free spare nearest to the cell that drives NET: a base net on a path with
# little slack is tapped once, by a buffer beside its driver, so that the change adds
# one short load to it.

# shared nets of the three receivers: status phase S and its complement, each tapped once
check _052641_ INV
check _052640_ OR2
buf   s_p    A=_052641_ Y=s_p near=_052641_
buf   s_n    A=_052640_ Y=s_n near=_052640_

# link 0: dropped = en & (dropped | aligned & training & ~match) at the status phase.
# D = H | K & ~t, where H = Q & (E | ~S), K = S & E & aligned & training and
# E = ~reset & en, so that the late frame compare t passes one gate beside the flop.
# Each new flop is clocked from the leaf of its link's aligned register and joins a chain
# of 1,209 flops after the flop of that chain nearest to it, behind a spare delay cell.
# Link 0's database carries ~E, the others' E.
check _038690_ AND3
check _037929_ OR2
nor2  l0_at  A=pin:g_link[0].u_link_rx/aligned_q/QN B=pin:u_config/link_training[0]/QN Y=l0_at
nor2  l0_se  A=s_n B=_037929_ Y=l0_se
nand2 l0_nk  A=l0_at B=l0_se Y=l0_nk
aoi21 l0_h   A1=s_p A2=_037929_ B=l0_qn Y=l0_h
inv   l0_nh  A=l0_h Y=l0_nh
oai21 l0_d   A1=l0_nk A2=_038690_ B=l0_nh Y=l0_d near=_038690_
hb    l0_si  A=pin:u_exchange/vector[642]/QN Y=l0_si
sdfh  l0_reg D=l0_d SI=l0_si SE=pin:g_link[0].u_link_rx/aligned_q/SE CLK=pin:g_link[0].u_link_rx/aligned_q/CLK QN=l0_qn
chain_after u_exchange/vector[642] l0_qn
inv   l0_q   A=l0_qn Y=l0_q
buf   l0_qb  A=l0_q Y=l0_qb

# link 1
check _038604_ AND4
check _038040_ AND2
inv   l1_ne  A=_038040_ Y=l1_ne
nor2  l1_at  A=pin:g_link[1].u_link_rx/aligned_q/QN B=pin:u_config/link_training[1]/QN Y=l1_at
nor2  l1_se  A=s_n B=l1_ne Y=l1_se
nand2 l1_nk  A=l1_at B=l1_se Y=l1_nk
aoi21 l1_h   A1=s_p A2=l1_ne B=l1_qn Y=l1_h
inv   l1_nh  A=l1_h Y=l1_nh
oai21 l1_d   A1=l1_nk A2=_038604_ B=l1_nh Y=l1_d near=_038604_
hb    l1_si  A=pin:u_exchange/vector[640]/QN Y=l1_si
sdfh  l1_reg D=l1_d SI=l1_si SE=pin:g_link[1].u_link_rx/aligned_q/SE CLK=pin:g_link[1].u_link_rx/aligned_q/CLK QN=l1_qn
chain_after u_exchange/vector[640] l1_qn
inv   l1_q   A=l1_qn Y=l1_q
buf   l1_qb  A=l1_q Y=l1_qb

# link 2
check _038602_ AND5
check _038006_ AND2
inv   l2_ne  A=_038006_ Y=l2_ne
nor2  l2_at  A=pin:g_link[2].u_link_rx/aligned_q/QN B=pin:u_config/link_training[2]/QN Y=l2_at
nor2  l2_se  A=s_n B=l2_ne Y=l2_se
nand2 l2_nk  A=l2_at B=l2_se Y=l2_nk
aoi21 l2_h   A1=s_p A2=l2_ne B=l2_qn Y=l2_h
inv   l2_nh  A=l2_h Y=l2_nh
oai21 l2_d   A1=l2_nk A2=_038602_ B=l2_nh Y=l2_d near=_038602_
hb    l2_si  A=pin:u_local/local_bits[18]/QN Y=l2_si
sdfh  l2_reg D=l2_d SI=l2_si SE=pin:g_link[2].u_link_rx/aligned_q/SE CLK=pin:g_link[2].u_link_rx/aligned_q/CLK QN=l2_qn
chain_after u_local/local_bits[18] l2_qn
inv   l2_q   A=l2_qn Y=l2_q
buf   l2_qb  A=l2_q Y=l2_qb

# the packet port's registers and decode, each tapped once beside its driver: h0 to h4
# are ~cfg_addr[4:0], t0 to t2 ~target_q, ld the load of a read response, n the half
# reset release; a0 to a4 are cfg_addr[4:0]
check _073846_ AND2
check _024567_ INV
hb    r_h0   A=pin:u_packet/cfg_addr[0]/QN Y=r_h0 near=pin:u_packet/cfg_addr[0]/QN
hb    r_h1   A=pin:u_packet/cfg_addr[1]/QN Y=r_h1 near=pin:u_packet/cfg_addr[1]/QN
hb    r_h2   A=pin:u_packet/cfg_addr[2]/QN Y=r_h2 near=pin:u_packet/cfg_addr[2]/QN
hb    r_h3   A=pin:u_packet/cfg_addr[3]/QN Y=r_h3 near=pin:u_packet/cfg_addr[3]/QN
hb    r_h4   A=pin:u_packet/cfg_addr[4]/QN Y=r_h4 near=pin:u_packet/cfg_addr[4]/QN
hb    r_t0   A=pin:u_packet/target_q[0]/QN Y=r_t0 near=pin:u_packet/target_q[0]/QN
hb    r_t1   A=pin:u_packet/target_q[1]/QN Y=r_t1 near=pin:u_packet/target_q[1]/QN
hb    r_t2   A=pin:u_packet/target_q[2]/QN Y=r_t2 near=pin:u_packet/target_q[2]/QN
buf   r_ld   A=_073846_ Y=r_ld near=_073846_
buf   r_n    A=_024567_ Y=r_n near=_024567_
inv   r_a0   A=r_h0 Y=r_a0
inv   r_a1   A=r_h1 Y=r_a1
inv   r_a2   A=r_h2 Y=r_a2
inv   r_a3   A=r_h3 Y=r_a3
inv   r_a4   A=r_h4 Y=r_a4

# a configuration read that loads the response: target 1, so ~t0 & t1' & t2' in QN terms
nand2 r_g    A=r_t1 B=r_t2 Y=r_g
nor2  r_c    A=r_g B=r_t0 Y=r_c
nand2 r_j    A=r_c B=r_ld Y=r_j

# read data bit 2: the dropped bit of the link that cfg_addr[4:0] = 0x18 + k selects,
# ORed into the response register's read data term, whose complement _081029_ the
# database carries ahead of the inverter that the new gate replaces
check _081029_ OA332
nor2  r2_m0  A=r_a1 B=r_a0 Y=r2_m0
nor2  r2_m1  A=r_a1 B=r_h0 Y=r2_m1
nor2  r2_m2  A=r_h1 B=r_a0 Y=r2_m2
ao22  r2_u   A1=r2_m0 A2=l0_qb B1=r2_m1 B2=l1_qb Y=r2_u
aoi21 r2_nm  A1=r2_m2 A2=l2_qb B=r2_u Y=r2_nm
nand2 r2_a   A=r_a4 B=r_a3 Y=r2_a
nor2  r2_k   A=r_j B=r2_a Y=r2_k
nand2 r2_l   A=r2_k B=r_h2 Y=r2_l
oai21 r2_d   A1=r2_l A2=r2_nm B=_081029_ Y=r2_d near=_081029_
rewire _140916_/B2 r2_d

# read data bit 0: 1 at cfg_addr[4:0] = 0 on such a read, so that the revision reads 0x03
check _081066_ AO33
nor2  r0_p   A=r_a4 B=r_a3 Y=r0_p
buf   r0_pb  A=r0_p Y=r0_pb
nor2  r0_m0  A=r_a1 B=r_a0 Y=r0_m0
nand2 r0_v   A=r0_pb B=r0_m0 Y=r0_v
nor2  r0_y   A=r0_v B=r_a2 Y=r0_y
inv   r0_ny  A=r0_y Y=r0_ny
nor2  r0_x   A=r0_ny B=r_j Y=r0_x
aoi21 r0_n   A1=r_n A2=r0_x B=_081066_ Y=r0_n near=_081066_
inv   r0_d   A=r0_n Y=r0_d
rewire u_packet/response_q[0]/D r0_d
