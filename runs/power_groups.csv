register group,tree,groups,gates,flops,enable,duty %,flops uW,tree uW,net uW
u_core.g_port[*].u_port.u_tx_queue.entry[*],core,0123,64,640,yes,2.6,3108.7,2492.2,5435.6
u_core.g_path[*].u_pack.word_bytes and others,core,023,4,284,yes,2.9,1374.4,1101.9,2466.0
u_core.g_path[*].u_unpack.b_data,core,023,4,256,yes,5.2,1210.3,970.3,2170.0
u_core.g_port[*].u_port.u_rx_queue.entry[*],if,0123,64,640,yes,6.1,1322.6,875.8,2124.8
u_core.g_path[*].u_pack.fill,core,023,32,256,yes,5.3,1209.0,969.2,2094.1
u_core.g_path[*].u_unpack.q_cnt and others,core,023,8,128,yes,0.6,634.0,508.3,1122.0
u_core.u_tag.u_strip.request_header,core,2,1,96,yes,0.0,478.6,383.7,859.8
u_core.u_qm.w_field and others,core,1,4,96,yes,0.0,478.4,383.5,851.8
u_core.u_tag.u_strip.header,core,2,1,96,yes,2.1,468.6,375.7,841.8
u_core.u_qm.l_tail_count and others,core,1,5,75,yes,0.0,373.8,299.7,660.8
u_core.u_tag.u_regs.tx_errors,core,0,4,64,yes,0.0,319.1,255.8,564.8
u_core.u_tag.u_regs.rx_drops,core,0,4,64,yes,0.0,319.0,255.7,564.5
u_core.u_tag.u_regs.rx_frames,core,0,4,64,yes,0.0,318.9,255.7,564.5
u_core.u_tag.u_regs.tx_frames,core,0,4,64,yes,0.1,318.8,255.6,564.3
u_core.g_port[*].u_port.u_config.hold,core,0123,4,56,yes,0.0,279.2,223.8,492.9
u_core.g_path[*].u_unpack.fetch_cell and others,core,023,4,56,yes,0.8,277.0,222.1,488.9
u_core.u_qm.l_tail and others,core,1,5,55,yes,0.0,274.1,219.8,481.2
u_core.u_xbar.g_bank[*].u_slice.pointer,core,23,8,56,yes,2.8,271.4,217.6,468.3
u_core.u_qm.l_cells,core,1,5,50,yes,0.1,249.0,199.6,436.0
u_core.g_path[*].u_unpack.rd_addr and others,core,023,4,52,yes,5.2,245.8,197.1,432.4
u_core.u_qm.w_bank and others,core,1,4,48,yes,3.0,232.2,186.1,408.0
u_core.u_qm.l_head,core,1,5,45,yes,0.0,224.3,179.8,391.4
u_core.g_path[*].u_unpack.b_bytes and others,core,023,4,44,yes,5.2,208.0,166.8,364.3
u_core.g_path[*].u_unpack.req_bytes and others,core,023,4,44,yes,5.2,208.0,166.8,364.3
u_core.u_tag.u_regs.qlimit,core,0,4,40,yes,0.0,199.4,159.9,349.2
u_core.u_qm.r_frame and others,core,1,4,40,yes,0.1,199.3,159.7,348.9
u_core.u_qm.w_cur,core,1,4,36,yes,0.4,178.8,143.3,311.9
u_core.u_qm.w_spare2,core,1,4,36,yes,0.4,178.8,143.3,311.9
u_core.g_path[*].u_unpack.read_cell,core,023,4,36,yes,0.7,178.3,142.9,311.0
u_core.g_path[*].u_unpack.link_cell,core,023,4,36,yes,0.7,178.2,142.9,311.0
u_core.g_path[*].u_pack.wr_addr,core,023,4,36,yes,2.9,174.2,139.7,303.6
u_core.g_path[*].u_pack.frame_bytes,core,023,4,44,yes,23.4,168.1,134.7,291.0
u_core.u_tag.u_regs.cfg_gap,core,0,4,32,yes,0.0,159.5,127.9,277.3
u_core.u_tag.u_regs.threshold,core,0,4,32,yes,0.0,159.5,127.9,277.3
u_core.g_path[*].u_unpack.read_index,core,023,4,32,yes,5.3,151.2,121.2,261.8
u_core.u_qm.r_pending,core,1,3,30,yes,0.2,149.3,119.7,261.4
u_core.u_qm.w_count,core,1,4,28,yes,0.0,139.5,111.9,241.3
u_core.u_qm.w_succ,core,1,3,27,yes,0.0,134.6,107.9,234.9
u_core.u_qm.r_pointer,core,1,3,27,yes,0.1,134.5,107.8,234.7
u_core.g_port[*].u_port.u_config.target_data,if,0123,4,56,yes,0.0,123.2,81.6,200.4
u_core.u_tag.u_config.answer_status and others,core,0,1,21,yes,0.0,104.7,83.9,186.1
u_core.g_port[*].u_port.u_tx_queue.write_bin and others,core,0123,4,36,yes,41.2,105.5,84.5,177.0
u_core.g_port[*].u_port.u_rx_queue.read_bin and others,core,0123,4,36,yes,42.4,103.4,82.9,173.1
u_core.u_tag.u_regs.cfg_rate,core,0,4,20,yes,0.0,99.7,79.9,169.5
u_core.u_tag.u_regs.rx_rate,core,0,4,20,yes,0.1,99.6,79.9,169.3
u_core.g_port[*].u_port.u_rx.strobe_count and others,if,0123,4,52,yes,13.5,98.9,65.5,159.6
u_core.u_qm.avail and others,core,1,4,52,yes,63.0,95.8,76.8,158.1
u_core.u_tag.u_regs.cfg_drops,core,0,1,16,yes,0.0,79.8,64.0,141.2
u_core.g_path[*].u_pack.bank,core,023,4,16,yes,3.0,77.4,62.0,129.0
u_core.g_path[*].u_unpack.read_bank,core,023,4,16,yes,5.2,75.6,60.6,125.7
u_core.u_tag.u_pack_buffer.spare_payload,core,0,1,13,yes,0.2,64.7,51.9,114.0
u_core.g_port[*].u_port.u_rx.pending_status,if,0123,4,32,yes,0.0,70.4,46.6,112.6
u_core.g_port[*].u_port.u_tx.gap_count,if,0123,4,32,yes,4.0,67.6,44.8,107.8
u_core.g_path[*].u_unpack.count_msb and others,core,023,4,12,yes,0.1,59.8,47.9,97.5
u_core.u_qm.r_state,core,1,4,12,yes,0.4,59.6,47.8,97.2
u_core.u_qm.init_count,core,1,1,10,yes,0.0,49.9,40.0,87.3
u_core.u_tag.u_regs.mcast_limit,core,0,1,10,yes,0.0,49.9,40.0,87.3
u_core.u_tag.u_strip.request_data,core,2,1,10,yes,0.0,49.9,40.0,87.3
u_core.u_tag.u_rx_buffer.spare_payload,core,0,1,10,yes,0.2,49.8,39.9,87.1
u_core.u_qm.unreserved,core,1,1,10,yes,0.5,49.6,39.8,86.8
u_core.u_qm.f_count,core,1,1,10,yes,1.7,49.0,39.3,85.7
u_core.u_bist.count,core,1,1,9,yes,0.0,44.9,36.0,78.3
u_core.u_qm.f_tail,core,1,1,9,yes,0.2,44.8,35.9,78.2
u_core.u_qm.op_last,core,1,1,9,yes,0.4,44.7,35.8,78.0
u_core.u_qm.op_frame,core,1,1,9,yes,0.7,44.6,35.7,77.7
u_core.u_qm.op_popped,core,1,1,9,yes,1.6,44.2,35.4,77.0
u_core.g_port[*].u_port.u_tx.data_count,if,0123,4,24,yes,11.4,46.8,31.0,73.0
u_core.g_path[*].u_unpack.byte_pos and others,core,023,4,16,yes,41.2,46.9,37.6,71.6
u_core.u_tag.u_strip.request_address,core,2,1,8,yes,0.0,39.9,32.0,69.3
u_core.u_tag.u_strip.request_operation,core,2,1,8,yes,0.0,39.9,32.0,69.3
u_core.u_tag.u_strip.request_sequence,core,2,1,8,yes,0.0,39.9,32.0,69.3
u_core.g_port[*].u_port.u_rx.measured_rate,if,0123,4,20,yes,0.2,43.9,29.1,68.6
u_core.g_port[*].u_port.u_tx.slot_rate,if,0123,4,20,yes,4.8,41.9,27.7,65.1
u_core.g_port[*].u_port.u_config.loaded and others,core,0123,4,8,yes,0.0,39.9,32.0,61.7
u_core.u_qm.w_ended and others,core,1,4,8,yes,0.1,39.8,31.9,61.6
u_core.g_path[*].u_pack.frame_state,core,023,4,8,yes,0.2,39.8,31.9,61.5
u_core.g_path[*].u_unpack.q_count,core,023,4,8,yes,1.4,39.3,31.5,60.6
u_core.u_tag.u_tx_buffer.spare_payload,core,0,1,10,yes,29.6,35.1,28.1,60.2
u_core.g_path[*].u_pack.word_error and others,core,023,4,8,yes,2.9,38.7,31.0,59.4
u_core.u_qm.op_keep and others,core,1,1,7,yes,5.6,32.9,26.4,56.7
u_core.u_xbar.g_bank[*].u_slice.u_ram.bist_fail,core,23,8,8,yes,0.0,39.9,32.0,51.6
u_core.u_qm.op_count,core,1,1,6,yes,6.0,28.1,22.5,48.0
u_core.u_tag.u_tx_buffer.out_payload and others,core,0,1,11,yes,51.3,26.7,21.4,44.7
u_core.u_bist.fail_index and others,core,1,1,5,yes,0.0,24.9,20.0,42.4
u_core.u_tag.u_strip.rate,core,2,1,5,yes,0.1,24.9,20.0,42.3
u_core.u_tag.u_insert.index,core,0,1,5,yes,1.5,24.6,19.7,41.7
u_core.u_tag.u_strip.count,core,2,1,5,yes,2.4,24.3,19.5,41.2
u_core.u_tag.u_regs.enable,core,0,1,4,yes,0.0,19.9,16.0,33.4
u_core.u_tag.u_insert.port,core,0,1,4,yes,0.1,19.9,16.0,33.4
u_core.u_qm.r_cut_ok,core,1,4,4,yes,0.1,19.9,16.0,25.8
u_core.g_path[*].u_unpack.boundary,core,023,4,4,yes,0.1,19.9,16.0,25.7
u_core.u_qm.w_end_pending,core,1,4,4,yes,0.1,19.9,16.0,25.7
u_core.u_qm.w_open,core,1,4,4,yes,0.1,19.9,16.0,25.7
u_core.g_path[*].u_unpack.busy,core,023,4,4,yes,0.2,19.9,16.0,25.7
u_core.u_qm.r_following,core,1,4,4,yes,0.2,19.9,16.0,25.7
u_core.g_port[*].u_port.frame_open,core,0123,4,4,yes,0.2,19.9,16.0,25.7
u_core.u_qm.r_active,core,1,4,4,yes,0.4,19.9,15.9,25.6
u_core.g_path[*].u_unpack.reads_done,core,023,4,4,yes,0.7,19.8,15.9,25.5
u_core.g_path[*].u_unpack.link_req,core,023,4,4,yes,1.4,19.7,15.8,25.2
u_core.g_port[*].u_port.u_config.acknowledge and others,if,0123,4,8,yes,0.0,17.6,11.7,24.9
u_core.g_port[*].u_port.u_rx.state,if,0123,4,8,yes,0.4,17.5,11.6,24.7
u_core.g_port[*].u_port.u_tx.fcs_index,if,0123,4,8,yes,0.9,17.4,11.6,24.6
u_core.g_path[*].u_pack.word_ok,core,023,4,4,yes,3.0,19.3,15.5,24.5
u_core.u_bist.element,core,1,1,3,yes,0.0,15.0,12.0,24.4
u_core.g_path[*].u_pack.admit_mask,core,0,1,3,yes,0.1,14.9,12.0,24.4
u_core.u_tag.u_strip.mask,core,2,1,3,yes,0.1,14.9,12.0,24.4
u_core.u_qm.r_source and others,core,1,1,3,yes,0.1,14.9,12.0,24.4
u_core.u_tag.u_strip.state,core,2,1,3,yes,0.3,14.9,12.0,24.3
u_core.u_qm.op_list,core,1,1,3,yes,1.3,14.8,11.8,24.0
u_core.g_path[*].u_pack.wr_req,core,023,4,4,yes,5.9,18.8,15.1,23.3
u_core.g_path[*].u_unpack.b_full,core,023,4,4,yes,10.3,17.9,14.3,21.3
u_core.g_path[*].u_unpack.b_used,core,023,4,4,yes,10.3,17.9,14.3,21.3
u_core.g_path[*].u_unpack.rd_req,core,023,4,4,yes,10.4,17.9,14.3,21.3
u_core.u_qm.op,core,1,1,3,yes,11.2,13.3,10.6,21.2
u_core.g_path[*].u_unpack.fetch_done,core,023,4,4,yes,12.5,17.5,14.0,20.4
u_core.u_qm.r_at_end,core,1,3,3,yes,0.0,15.0,12.0,19.3
u_core.u_qm.start_count_msb,core,1,3,3,yes,0.1,14.9,12.0,19.3
u_core.u_qm.w_succ_valid,core,1,3,3,yes,0.1,14.9,12.0,19.3
u_core.u_qm.step,core,1,1,3,yes,22.8,11.6,9.3,17.9
u_core.u_tag.u_strip.tag_type,core,2,1,2,yes,0.1,10.0,8.0,15.4
u_core.g_port[*].u_port.u_tx.crc,if,0123,4,128,yes,95.2,13.6,9.0,15.3
u_core.g_port[*].u_port.u_tx.cut,if,0123,4,4,yes,0.2,8.8,5.8,10.2
u_core.g_port[*].u_port.u_rx.end_pending,if,0123,4,4,yes,0.2,8.8,5.8,10.2
u_core.g_port[*].u_port.u_tx.error,if,0123,4,4,yes,0.4,8.8,5.8,10.2
u_core.g_port[*].u_port.u_rx.started,if,0123,4,4,yes,0.4,8.8,5.8,10.1
u_core.u_bist.second,core,1,1,1,yes,0.0,5.0,4.0,6.4
u_core.u_qm.u_desc_ram.bist_fail,core,1,1,1,yes,0.0,5.0,4.0,6.4
u_core.u_qm.u_link_ram.bist_fail,core,1,1,1,yes,0.0,5.0,4.0,6.4
u_core.u_tag.u_config.answer_valid,core,0,1,1,yes,0.0,5.0,4.0,6.4
u_core.u_tag.u_strip.ethertype_high,core,2,1,1,yes,0.1,5.0,4.0,6.4
u_core.u_tag.u_strip.ethertype_match,core,2,1,1,yes,0.1,5.0,4.0,6.4
u_core.u_qm.op_accept,core,1,1,1,yes,0.4,5.0,4.0,6.4
u_core.g_port[*].u_port.u_rx.crc,if,0123,4,128,yes,98.2,5.0,3.3,1.0
u_core.g_port[*].u_port.u_rx.held[*] and others,if,0123,4,128,yes,98.2,5.0,3.3,1.0
u_core.g_port[*].u_port.u_tx_queue.read_bin and others,if,0123,4,36,yes,94.6,4.2,2.8,-0.2
u_core.u_tag.u_tx_buffer.spare_valid,core,0,1,1,yes,80.9,1.0,0.8,-2.2
u_core.u_tag.u_rx_buffer.out_payload and others,core,0,1,11,yes,98.9,0.6,0.5,-3.2
u_core.u_tag.u_pack_buffer.out_payload and others,core,0,1,14,yes,99.8,0.1,0.1,-4.0
u_core.g_port[*].u_port.u_rx_queue.write_bin and others,if,0123,4,36,yes,97.6,1.9,1.3,-4.2
u_core.u_tag.u_rx_buffer.spare_valid,core,0,1,1,yes,99.1,0.0,0.0,-4.2
u_core.u_qm.f_head,core,1,1,9,yes,100.0,0.0,0.0,-4.3
u_core.u_qm.w_cells and others,core,1,1,28,yes,100.0,0.0,0.0,-4.3
u_core.u_tag.u_pack_buffer.spare_valid,core,0,1,1,yes,100.0,0.0,0.0,-4.3
u_core.g_port[*].u_port.u_rx.byte_count,if,0123,4,44,yes,98.2,1.7,1.1,-4.5
u_core.g_port[*].u_port.u_rx.idle_count,if,0123,4,16,yes,99.8,0.1,0.0,-7.3
u_core.g_path[*].u_pack,core,023,0,56,no,,0.0,0.0,0.0
u_core.g_path[*].u_unpack,core,023,0,4,no,,0.0,0.0,0.0
u_core.g_port[*].u_port,if,0123,0,4,no,,0.0,0.0,0.0
u_core.g_port[*].u_port,core,0123,0,4,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_config,core,0123,0,4,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_config,if,0123,0,4,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_config.u_acknowledge_sync,core,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_config.u_request_sync,if,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_ready_sync,if,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_rx,if,0123,0,40,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_rx_drop_sync,core,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_rx_drop_sync,if,0123,0,4,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_rx_drop_sync.u_toggle_sync,core,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_rx_queue,if,0123,0,20,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_rx_queue,core,0123,0,20,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_rx_queue.g_read_sync[*].u_sync,if,0123,0,40,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_rx_queue.g_write_sync[*].u_sync,core,0123,0,40,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx,if,0123,0,64,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_error_sync,core,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_error_sync,if,0123,0,4,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_error_sync.u_toggle_sync,core,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_good_sync,core,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_good_sync,if,0123,0,4,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_good_sync.u_toggle_sync,core,0123,0,8,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_queue,core,0123,0,20,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_queue,if,0123,0,20,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_queue.g_read_sync[*].u_sync,core,0123,0,40,no,,0.0,0.0,0.0
u_core.g_port[*].u_port.u_tx_queue.g_write_sync[*].u_sync,if,0123,0,40,no,,0.0,0.0,0.0
u_core.u_bist,core,1,0,27,no,,0.0,0.0,0.0
u_core.u_crt,test,,0,4,no,,0.0,0.0,0.0
u_core.u_crt.u_core_down_sync,if,0,0,2,no,,0.0,0.0,0.0
u_core.u_crt.u_core_reset_sync,core,0,0,2,no,,0.0,0.0,0.0
u_core.u_crt.u_if_down_sync,core,0,0,2,no,,0.0,0.0,0.0
u_core.u_crt.u_if_reset_sync,if,0,0,2,no,,0.0,0.0,0.0
u_core.u_qm,core,1,0,77,no,,0.0,0.0,0.0
u_core.u_qm.u_desc_ram,core,1,0,16,no,,0.0,0.0,0.0
u_core.u_qm.u_link_ram,core,1,0,16,no,,0.0,0.0,0.0
u_core.u_tag.u_config,core,0,0,4,no,,0.0,0.0,0.0
u_core.u_tag.u_insert,core,0,0,5,no,,0.0,0.0,0.0
u_core.u_tag.u_regs,core,0,0,21,no,,0.0,0.0,0.0
u_core.u_tag.u_strip,core,2,0,5,no,,0.0,0.0,0.0
u_core.u_xbar,core,0,0,64,no,,0.0,0.0,0.0
u_core.u_xbar.g_bank[*].u_slice.u_ram,core,23,0,512,no,,0.0,0.0,0.0
