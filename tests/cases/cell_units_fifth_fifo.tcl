# Top units with a fifth receive data FIFO, which the top does not hold

set units {
  {AXI write master, table beat FIFO and burst control} {u_axi_wr}
  {receive data FIFOs, five} {u_merge.g_receive[0].u_data_fifo u_merge.g_receive[1].u_data_fifo
    u_merge.g_receive[2].u_data_fifo u_merge.g_receive[3].u_data_fifo u_merge.g_receive[4].u_data_fifo}
  {merger, offsets and beat packing} {u_merge}
  {staging flop FIFO and staging macro control} {u_axi_wr.u_data_staging}
  {intake and broadcast} {u_intake}
  {registers} {u_csr}
  {batch context} {u_batch_context}
  {batch table control} {u_table_control}
  {receive length FIFOs, four} {u_merge.g_receive[0].u_len_fifo u_merge.g_receive[1].u_len_fifo
    u_merge.g_receive[2].u_len_fifo u_merge.g_receive[3].u_len_fifo}
  {bridge, register-port side with its synchronizer} {u_bridge_reg}
  {bridge, core side with its synchronizer} {u_bridge_core}
  {top level, slice clock gates, reset tree and synchronizer} {. u_slice_clock u_core_reset_tree u_reg_reset_sync}
}
