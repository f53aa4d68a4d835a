# Strip: the node's request synchronizer and acknowledge keep through a core reset, and its pending flag is
# cleared by the data-path reset too
tie_reset_pins eco2_transfer_tie {
    {u_config.u_transfer.u_request_sync.first_stage$_DFF_PN0_}
    {u_config.u_transfer.u_request_sync.q$_DFF_PN0_}
    {u_config.u_transfer.acknowledge$_DFFE_PN0P_}
}
clear_on_data_path_reset {u_config.u_transfer.core_pending$_DFFE_PN0P_} u_core_reset.u_srst_bypass eco2_pending
