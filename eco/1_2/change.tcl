# Release 1.2 change order: the spare cells that it wires, by role, and the nets of the final 1.1
# database that carry the signals they need. A signal with several nets lists each net that
# carries its value (copies behind buffers); the stage takes the one whose driver lies nearest
# the spare pin and keeps headroom under the fanout limit. The nets were found by simulating the
# 1.1 netlist on random words (signatures) and are proved by the equivalence check of the result.
#
# flag   = range_valid & range_saturated | flag & ~(write_status & write_data[4])
# read 4 = 1.1 read data bit 4 | flag & (address == STATUS) & ~coef_done
# read 24 = 1.1 read data bit 24 | (address == ID) & ~coef_done

# signal: {nets ...}, or a rule: {clock_leaf PORT} an ungated leaf of the port's clock tree,
# {tree CELL PIN} a net of the buffer tree that drives that pin (same polarity), {chain} the scan
# chain where the flop joins it
set mo_signals {
    write_status       {nets _19211_}
    write_data_4       {nets u_cfg_port.hold_write_data[4] net2185}
    range_valid        {nets u_combine.range_valid}
    range_saturated    {nets u_combine.range_saturated}
    not_status_address {nets _18539_ eco_18487_}
    coef_done          {nets u_coef_mem.coef_done net1235 net1236 net10012 eco_00898_ eco_18507_ eco_18641_}
    id_select          {nets eco_18642_}
    read_data_4        {nets eco_18564_}
    read_data_24       {nets eco_18691_}
    clock              {clock_leaf clk}
    reset              {tree u_regs.status_errors[0]$_DFF_PN0_ RESET_B}
    scan_enable        {tree u_regs.status_errors[0]$_DFF_PN0_ SCE}
    chain              {chain}
}

# Roles: name, spare kind, anchor, inputs {pin source ...} and output {pin {cell pin}}. The anchor
# is the cells whose centre chooses the spare group (names that match a regular expression), or
# the role whose group it shares. A source is a signal above or another role. The output drives
# the role's own net and, where given, a pin that leaves its 1.1 net for it.
set mo_roles {
    flag sdfrbpq_1 {cells {^u_regs\.status_errors\[}}
        {CLK clock RESET_B reset SCE scan_enable SCD chain D next}
        {Q {}}
    clear_n nand2_1 {role flag}
        {A write_status B write_data_4}
        {Y {}}
    next_n a22oi_1 {role flag}
        {A1 flag A2 clear_n B1 range_valid B2 range_saturated}
        {Y {}}
    next inv_1 {role flag}
        {A next_n}
        {Y {}}
    status_select nor2_1 {cells {^u_cfg_port\.read_data_hold\[4\]}}
        {A not_status_address B coef_done}
        {Y {}}
    status_read and2_1 {role status_select}
        {A flag B status_select}
        {X {}}
    read_4 or2_1 {role status_select}
        {A read_data_4 B status_read}
        {X {u_cfg_port.read_data_hold[4]$_DFF_P_ D}}
    read_24 or2_1 {cells {^u_cfg_port\.read_data_hold\[24\]}}
        {A read_data_24 B id_select}
        {X {u_cfg_port.read_data_hold[24]$_DFF_P_ D}}
}
