# Strip: the node's request synchronizer and acknowledge keep through a core reset
tie_reset_pins eco2_transfer_tie {
    {u_config.u_transfer.u_request_sync.first_stage$_DFF_PN0_}
    {u_config.u_transfer.u_request_sync.q$_DFF_PN0_}
    {u_config.u_transfer.acknowledge$_DFFE_PN0P_}
}
