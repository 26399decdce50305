# written by scripts/register_loads.py from the RTL in rtl/ and the testbench's workload and idle runs; do not edit
group,unit,instance,registers,width,clock,enable,source,reset,workload_loads,workload_cycles,workload_clock_edges,workload_share,load_window_share,idle_loads,idle_cycles,idle_share,idle_window_share
G001,AHB register file,regs,regs.ahb_hrdata[31:0],32,fabric_clk,(logic),rtl/eq_ahb_regs.sv:328,fabric_rst,14,21699,21699,0.0006,0.0000,13,4563,0.0028,0.0000
G002,AHB register file,regs,regs.ahb_hresp,1,fabric_clk,(logic),rtl/eq_ahb_regs.sv:254,fabric_rst,20948,21699,21699,0.9654,1.0000,4176,4563,0.9152,1.0000
G003,AHB register file,regs,regs.bus_state[2:0],3,fabric_clk,(logic),rtl/eq_ahb_regs.sv:254,fabric_rst,21084,21699,21699,0.9717,1.0000,4247,4563,0.9307,1.0000
G004,AHB register file,regs,regs.cfg_dirty,1,fabric_clk,(logic),rtl/eq_ahb_regs.sv:418,fabric_rst,745,21699,21699,0.0343,0.0049,342,4563,0.0750,0.0000
G005,AHB register file,regs,regs.cmd_addr[5:0],6,fabric_clk,(logic),rtl/eq_ahb_regs.sv:418,,129,21699,21699,0.0059,0.0000,65,4563,0.0142,0.0000
G006,AHB register file,regs,regs.cmd_bank,1,fabric_clk,(logic),rtl/eq_ahb_regs.sv:418,,130,21699,21699,0.0060,0.0000,66,4563,0.0145,0.0000
G007,AHB register file,regs,regs.cmd_enable regs.cmd_mod[1:0] regs.cmd_thresh[90:0],94,fabric_clk,(logic),rtl/eq_ahb_regs.sv:478,,19,21699,21699,0.0009,0.0008,3,4563,0.0007,0.0000
G008,AHB register file,regs,regs.cmd_epoch[1:0],2,fabric_clk,(logic),rtl/eq_ahb_regs.sv:418,,19,21699,21699,0.0009,0.0008,3,4563,0.0007,0.0000
G009,AHB register file,regs,regs.cmd_loaded,1,fabric_clk,cmd_req,rtl/eq_ahb_regs.sv:418,fabric_rst,21156,21699,21699,0.9750,0.9977,4303,4563,0.9430,1.0000
G010,AHB register file,regs,regs.cmd_type[1:0],2,fabric_clk,(logic),rtl/eq_ahb_regs.sv:418,"synchronous, under the enable",148,21699,21699,0.0068,0.0008,68,4563,0.0149,0.0000
G011,AHB register file,regs,regs.cmd_word[255:0],256,fabric_clk,regs.start_command,,,129,21699,21699,0.0059,0.0000,65,4563,0.0142,0.0000
G012,AHB register file,regs,regs.ctrl_enable regs.ctrl_mod[1:0],3,fabric_clk,(logic),rtl/eq_ahb_regs.sv:336,fabric_rst,17,21699,21699,0.0008,0.0004,9,4563,0.0020,0.0000
G013,AHB register file,regs,regs.data_word[9:0],10,fabric_clk,(logic),rtl/eq_ahb_regs.sv:254,,923,21699,21699,0.0425,0.0029,436,4563,0.0956,0.0000
G014,AHB register file,regs,regs.hold_seen,1,fabric_clk,regs.hold_sync,rtl/eq_ahb_regs.sv:371,fabric_rst,13,21699,21699,0.0006,0.0000,13,4563,0.0028,0.0000
G015,AHB register file,regs,regs.irq_mask[2:0],3,fabric_clk,(logic),rtl/eq_ahb_regs.sv:336,fabric_rst,8,21699,21699,0.0004,0.0000,8,4563,0.0018,0.0000
G016,AHB register file,regs,regs.stage[0][31:0],32,fabric_clk,(logic),,"synchronous, under the enable",114,21699,21699,0.0053,0.0000,61,4563,0.0134,0.0000
G017,AHB register file,regs,regs.stage[1][31:0],32,fabric_clk,(logic),,"synchronous, under the enable",114,21699,21699,0.0053,0.0000,61,4563,0.0134,0.0000
G018,AHB register file,regs,regs.stage[2][31:0],32,fabric_clk,(logic),,"synchronous, under the enable",114,21699,21699,0.0053,0.0000,61,4563,0.0134,0.0000
G019,AHB register file,regs,regs.stage[3][31:0],32,fabric_clk,(logic),,"synchronous, under the enable",114,21699,21699,0.0053,0.0000,61,4563,0.0134,0.0000
G020,AHB register file,regs,regs.stage[4][31:0],32,fabric_clk,(logic),,"synchronous, under the enable",114,21699,21699,0.0053,0.0000,61,4563,0.0134,0.0000
G021,AHB register file,regs,regs.stage[5][31:0],32,fabric_clk,(logic),,"synchronous, under the enable",114,21699,21699,0.0053,0.0000,61,4563,0.0134,0.0000
G022,AHB register file,regs,regs.stage[6][31:0],32,fabric_clk,(logic),,"synchronous, under the enable",88,21699,21699,0.0041,0.0000,48,4563,0.0105,0.0000
G023,AHB register file,regs,regs.stage[7][31:0],32,fabric_clk,(logic),,"synchronous, under the enable",8,21699,21699,0.0004,0.0000,8,4563,0.0018,0.0000
G024,AHB register file,regs,regs.status_bank regs.status_count[7:0] regs.status_epoch[1:0] regs.status_pass[1:0] regs.status_pending regs.status_set[2:0] regs.status_variance[12:0] regs.sts_loaded,31,fabric_clk,regs.sts_take,rtl/eq_ahb_regs.sv:371,fabric_rst,30,21699,21699,0.0014,0.0010,14,4563,0.0031,0.0000
G025,AHB register file,regs,regs.sts_ack,1,fabric_clk,(logic),rtl/eq_ahb_regs.sv:371,fabric_rst,21655,21699,21699,0.9980,0.9981,4551,4563,0.9974,1.0000
G026,AHB register file,regs,regs.thresh[0][12:0],13,fabric_clk,(logic),,"synchronous, under the enable",17,21699,21699,0.0008,0.0004,9,4563,0.0020,0.0000
G027,AHB register file,regs,regs.thresh[1][12:0],13,fabric_clk,(logic),,"synchronous, under the enable",17,21699,21699,0.0008,0.0004,9,4563,0.0020,0.0000
G028,AHB register file,regs,regs.thresh[2][12:0],13,fabric_clk,(logic),,"synchronous, under the enable",17,21699,21699,0.0008,0.0004,9,4563,0.0020,0.0000
G029,AHB register file,regs,regs.thresh[3][12:0],13,fabric_clk,(logic),,"synchronous, under the enable",17,21699,21699,0.0008,0.0004,9,4563,0.0020,0.0000
G030,AHB register file,regs,regs.thresh[4][12:0],13,fabric_clk,(logic),,"synchronous, under the enable",17,21699,21699,0.0008,0.0004,9,4563,0.0020,0.0000
G031,AHB register file,regs,regs.thresh[5][12:0],13,fabric_clk,(logic),,"synchronous, under the enable",17,21699,21699,0.0008,0.0004,9,4563,0.0020,0.0000
G032,AHB register file,regs,regs.thresh[6][12:0],13,fabric_clk,(logic),,"synchronous, under the enable",17,21699,21699,0.0008,0.0004,9,4563,0.0020,0.0000
G033,AHB register file,regs,regs.wait_count[6:0],7,fabric_clk,(logic),rtl/eq_ahb_regs.sv:254,synchronous,21691,21699,21699,0.9996,1.0000,4556,4563,0.9985,1.0000
G034,LLR interface,llr_if,llr_if.complete[0],1,core_clk,(logic),rtl/eq_llr_if.sv:99,synchronous,73968,79498,79498,0.9304,0.9282,15613,16719,0.9338,1.0000
G035,LLR interface,llr_if,llr_if.complete[1],1,core_clk,(logic),rtl/eq_llr_if.sv:99,synchronous,75074,79498,79498,0.9444,0.9282,16719,16719,1.0000,1.0000
G036,LLR interface,llr_if,llr_if.count[0][7:0],8,core_clk,(logic),,"synchronous, under the enable",76518,79498,79498,0.9625,0.9613,16123,16719,0.9644,1.0000
G037,LLR interface,llr_if,llr_if.count[1][7:0],8,core_clk,(logic),,"synchronous, under the enable",77114,79498,79498,0.9700,0.9613,16719,16719,1.0000,1.0000
G038,LLR interface,llr_if,llr_if.ext_valid,1,core_clk,(logic),rtl/eq_llr_if.sv:448,asynchronous,79498,79498,79498,1.0000,1.0000,16719,16719,1.0000,1.0000
G039,LLR interface,llr_if,llr_if.fifo_entry[0][202:0],203,llr_if.fifo_clk,(logic),,,6912,79498,6950,0.0869,0.0997,768,16719,0.0459,0.0000
G040,LLR interface,llr_if,llr_if.fifo_entry[1][202:0],203,llr_if.fifo_clk,(logic),,,0,79498,6950,0.0000,0.0000,0,16719,0.0000,0.0000
G041,LLR interface,llr_if,llr_if.fifo_entry[2][202:0],203,llr_if.fifo_clk,(logic),,,0,79498,6950,0.0000,0.0000,0,16719,0.0000,0.0000
G042,LLR interface,llr_if,llr_if.fifo_entry[3][202:0],203,llr_if.fifo_clk,(logic),,,0,79498,6950,0.0000,0.0000,0,16719,0.0000,0.0000
G043,LLR interface,llr_if,llr_if.fifo_entry[4][202:0],203,llr_if.fifo_clk,(logic),,,0,79498,6950,0.0000,0.0000,0,16719,0.0000,0.0000
G044,LLR interface,llr_if,llr_if.first_mod[1:0],2,core_clk,llr_if.hit,rtl/eq_llr_if.sv:186,,4608,79498,79498,0.0580,0.0664,512,16719,0.0306,0.0000
G045,LLR interface,llr_if,llr_if.in_last llr_if.in_llr[191:0] llr_if.in_tag[7:0],201,core_clk,pri_ready,rtl/eq_llr_if.sv:73,,74850,79498,79498,0.9415,0.9336,16167,16719,0.9670,1.0000
G046,LLR interface,llr_if,llr_if.pri_done_v[12:0] llr_if.pri_v_slot,14,core_clk,llr_if.part_valid,rtl/eq_llr_if.sv:345,core_rst,56,79498,79498,0.0007,0.0003,40,16719,0.0024,0.0000
G047,LLR interface,llr_if,llr_if.side_entry[0][3:0],4,core_clk,(logic),,,576,79498,79498,0.0072,0.0083,64,16719,0.0038,0.0000
G048,LLR interface,llr_if,llr_if.side_entry[1][3:0],4,core_clk,(logic),,,576,79498,79498,0.0072,0.0083,64,16719,0.0038,0.0000
G049,LLR interface,llr_if,llr_if.side_entry[2][3:0],4,core_clk,(logic),,,576,79498,79498,0.0072,0.0083,64,16719,0.0038,0.0000
G050,LLR interface,llr_if,llr_if.side_entry[3][3:0],4,core_clk,(logic),,,576,79498,79498,0.0072,0.0083,64,16719,0.0038,0.0000
G051,LLR interface,llr_if,llr_if.side_entry[4][3:0],4,core_clk,(logic),,,576,79498,79498,0.0072,0.0083,64,16719,0.0038,0.0000
G052,LLR interface,llr_if,llr_if.side_entry[5][3:0],4,core_clk,(logic),,,576,79498,79498,0.0072,0.0083,64,16719,0.0038,0.0000
G053,LLR interface,llr_if,llr_if.side_entry[6][3:0],4,core_clk,(logic),,,576,79498,79498,0.0072,0.0083,64,16719,0.0038,0.0000
G054,LLR interface,llr_if,llr_if.side_entry[7][3:0],4,core_clk,(logic),,,576,79498,79498,0.0072,0.0083,64,16719,0.0038,0.0000
G055,LLR interface,llr_if,llr_if.side_read[2:0],3,core_clk,llr_if.map_valid,rtl/eq_llr_if.sv:220,core_rst,4646,79498,79498,0.0584,0.0664,550,16719,0.0329,0.0000
G056,LLR interface,llr_if,llr_if.side_write[2:0],3,core_clk,llr_if.hit,rtl/eq_llr_if.sv:220,core_rst,4646,79498,79498,0.0584,0.0664,550,16719,0.0329,0.0000
G057,LLR interface,llr_if,llr_if.sum[0][25:0],26,core_clk,(logic),,,2598,79498,79498,0.0327,0.0332,550,16719,0.0329,0.0000
G058,LLR interface,llr_if,llr_if.sum[1][25:0],26,core_clk,(logic),,,2086,79498,79498,0.0262,0.0332,38,16719,0.0023,0.0000
G059,LLR interface,llr_if,llr_if.total[25:0] llr_if.total_mod[1:0] llr_if.total_slot,29,core_clk,(logic),rtl/eq_llr_if.sv:276,,18,79498,79498,0.0002,0.0003,2,16719,0.0001,0.0000
G060,combine,combine,combine.mean_window[0][335:0],336,combine_clk,(logic),,"synchronous, under the enable",6966,79498,69484,0.0876,0.1004,774,16719,0.0463,0.0000
G061,combine,combine,combine.open_gain[11:0] combine.open_scale[7:0],20,combine_clk,(logic),rtl/eq_combine.sv:535,,27648,79498,69484,0.3478,0.3986,3072,16719,0.1837,0.0000
G062,combine,combine,combine.open_imag[31:0] combine.open_real[31:0],64,combine_clk,(logic),rtl/eq_combine.sv:535,,27648,79498,69484,0.3478,0.3986,3072,16719,0.1837,0.0000
G063,combine,combine,combine.parameters[0][127:96],32,combine_clk,(logic),,,6912,79498,69484,0.0869,0.0996,768,16719,0.0459,0.0000
G064,combine,combine,combine.parameters[0][31:0],32,combine_clk,(logic),,,6912,79498,69484,0.0869,0.0996,768,16719,0.0459,0.0000
G065,combine,combine,combine.parameters[0][63:32],32,combine_clk,(logic),,,6912,79498,69484,0.0869,0.0996,768,16719,0.0459,0.0000
G066,combine,combine,combine.parameters[0][95:64],32,combine_clk,(logic),,,6912,79498,69484,0.0869,0.0996,768,16719,0.0459,0.0000
G067,combine,combine,combine.residual_window[0][363:0],364,combine_clk,(logic),,"synchronous, under the enable",6966,79498,69484,0.0876,0.1004,774,16719,0.0463,0.0000
G068,combine,combine,combine.residual_window[0][391:364],28,combine_clk,(logic),,,6966,79498,69484,0.0876,0.1004,774,16719,0.0463,0.0000
G069,combine,combine,combine.residual_window[0][419:392],28,combine_clk,(logic),,,6966,79498,69484,0.0876,0.1004,774,16719,0.0463,0.0000
G070,combine,combine,combine.residual_window[0][447:420],28,combine_clk,(logic),,,6966,79498,69484,0.0876,0.1004,774,16719,0.0463,0.0000
G071,combine,combine,combine.samples[95:0],96,combine_clk,(logic),rtl/eq_combine.sv:237,,6966,79498,69484,0.0876,0.1004,774,16719,0.0463,0.0000
G072,combine,combine,combine.valid[0][6:1],6,combine_clk,(logic),,"synchronous, under the enable",69484,79498,69484,0.8740,1.0000,7806,16719,0.4669,0.0000
G073,core configuration,core_cfg,core_cfg.cfg_enable core_cfg.cfg_mod[1:0] core_cfg.cfg_thresh[90:0],94,core_clk,(logic),rtl/eq_core_cfg.sv:163,core_rst,57,79498,79498,0.0007,0.0002,41,16719,0.0025,0.0000
G074,core configuration,core_cfg,core_cfg.cfg_epoch[1:0],2,core_clk,(logic),rtl/eq_core_cfg.sv:131,,46,79498,79498,0.0006,0.0002,30,16719,0.0018,0.0000
G075,core configuration,core_cfg,core_cfg.cfg_needed,1,core_clk,(logic),rtl/eq_core_cfg.sv:163,core_rst,39,79498,79498,0.0005,0.0000,39,16719,0.0023,0.0000
G076,core configuration,core_cfg,core_cfg.cmd_ack,1,core_clk,(logic),rtl/eq_core_cfg.sv:163,core_rst,334,79498,79498,0.0042,0.0004,174,16719,0.0104,0.0000
G077,core configuration,core_cfg,core_cfg.cmd_error,1,core_clk,(logic),rtl/eq_core_cfg.sv:163,core_rst,186,79498,79498,0.0023,0.0002,106,16719,0.0063,0.0000
G078,core configuration,core_cfg,core_cfg.cmd_state[1:0],2,core_clk,(logic),rtl/eq_core_cfg.sv:163,core_rst,463,79498,79498,0.0058,0.0004,239,16719,0.0143,0.0000
G079,core configuration,core_cfg,core_cfg.coef_addr[5:0],6,core_clk,(logic),rtl/eq_core_cfg.sv:163,,128,79498,79498,0.0016,0.0000,64,16719,0.0038,0.0000
G080,core configuration,core_cfg,core_cfg.coef_gate,1,core_clk,(logic),rtl/eq_core_cfg.sv:163,core_rst,294,79498,79498,0.0037,0.0000,166,16719,0.0099,0.0000
G081,core configuration,core_cfg,core_cfg.core_hold,1,core_clk,(logic),rtl/eq_core_cfg.sv:122,synchronous,77130,79498,79498,0.9702,0.9919,15719,16719,0.9402,1.0000
G082,core configuration,core_cfg,core_cfg.sent_bank core_cfg.sent_count[7:0] core_cfg.sent_epoch[1:0] core_cfg.sent_pending,12,core_clk,(logic),rtl/eq_core_cfg.sv:257,core_rst,60,79498,79498,0.0008,0.0003,44,16719,0.0026,0.0000
G083,core configuration,core_cfg,core_cfg.sts_bank core_cfg.sts_count[7:0] core_cfg.sts_epoch[1:0] core_cfg.sts_events[2:0] core_cfg.sts_pass[1:0] core_cfg.sts_pending core_cfg.sts_set[2:0] core_cfg.sts_variance[12:0],33,core_clk,(logic),rtl/eq_core_cfg.sv:257,,22,79498,79498,0.0003,0.0003,6,16719,0.0004,0.0000
G084,core configuration,core_cfg,core_cfg.sts_req,1,core_clk,(logic),rtl/eq_core_cfg.sv:257,core_rst,82,79498,79498,0.0010,0.0005,50,16719,0.0030,0.0000
G085,core configuration,core_cfg,core_cfg.sts_state[1:0],2,core_clk,(logic),rtl/eq_core_cfg.sv:257,core_rst,104,79498,79498,0.0013,0.0008,56,16719,0.0033,0.0000
G086,demapper,demapper,demapper.valid[0][4:1],4,demapper_clk,(logic),,"synchronous, under the enable",69484,79498,69484,0.8740,1.0000,7806,16719,0.4669,0.0000
G087,demapper,demapper,demapper.x_llr[143:96],48,demapper_clk,(logic),rtl/eq_demapper.sv:146,,6912,79498,69484,0.0869,0.0997,768,16719,0.0459,0.0000
G088,demapper,demapper,demapper.x_llr[191:144],48,demapper_clk,(logic),rtl/eq_demapper.sv:146,,6912,79498,69484,0.0869,0.0997,768,16719,0.0459,0.0000
G089,demapper,demapper,demapper.x_llr[47:0],48,demapper_clk,(logic),rtl/eq_demapper.sv:146,,6912,79498,69484,0.0869,0.0997,768,16719,0.0459,0.0000
G090,demapper,demapper,demapper.x_llr[95:48],48,demapper_clk,(logic),rtl/eq_demapper.sv:146,,6912,79498,69484,0.0869,0.0997,768,16719,0.0459,0.0000
G091,other,,core_rst_count[2:0],3,core_clk,(logic),rtl/plumbago_eq.sv:61,core_rst_async_n,38,79498,79498,0.0005,0.0000,38,16719,0.0023,0.0000
G092,sample interface,sample_if,sample_if.fill_slot[1:0],2,core_clk,(logic),rtl/eq_sample_if.sv:113,core_rst,47,79498,79498,0.0006,0.0001,39,16719,0.0023,0.0000
G093,sample interface,sample_if,sample_if.in_data[95:0] sample_if.in_last,97,core_clk,(logic),rtl/eq_sample_if.sv:49,,2304,79498,79498,0.0290,0.0291,256,16719,0.0153,0.0000
G094,sample interface,sample_if,sample_if.slot_mod[1:0] sample_if.slot_thresh[90:0],93,sample_if.copy_clk,(logic),rtl/eq_sample_if.sv:144,core_rst,42,79498,47,0.0005,0.0000,39,16719,0.0023,0.0000
G095,sample interface,sample_if,sample_if.slot_mod[3:2] sample_if.slot_thresh[181:91],93,sample_if.copy_clk,(logic),rtl/eq_sample_if.sv:144,core_rst,41,79498,47,0.0005,0.0000,38,16719,0.0023,0.0000
G096,sample interface,sample_if,sample_if.slot_mod[5:4] sample_if.slot_thresh[272:182],93,sample_if.copy_clk,(logic),rtl/eq_sample_if.sv:144,core_rst,40,79498,47,0.0005,0.0000,38,16719,0.0023,0.0000
G097,sequencer,sequencer,sequencer.current[29] sequencer.last_loop sequencer.last_pass[1:0] sequencer.step_mod[1:0] sequencer.step_tag[7:0],14,core_clk,sequencer.arriving,rtl/eq_sequencer.sv:398,,6966,79498,79498,0.0876,0.1004,774,16719,0.0463,0.0000
G098,sequencer,sequencer,sequencer.drain[1:0],2,core_clk,(logic),rtl/eq_sequencer.sv:553,core_rst,27686,79498,79498,0.3483,0.3986,3110,16719,0.1860,0.0000
G099,sequencer,sequencer,sequencer.gap[3:0],4,core_clk,(logic),rtl/eq_sequencer.sv:207,core_rst,69401,79498,79498,0.8730,0.9997,7745,16719,0.4632,0.0000
G100,sequencer,sequencer,sequencer.hold_count[7:0] sequencer.hold_pass[1:0] sequencer.hold_set[2:0] sequencer.hold_variance[12:0],26,core_clk,(logic),rtl/eq_sequencer.sv:518,,45,79498,79498,0.0006,0.0003,29,16719,0.0017,0.0000
G101,sequencer,sequencer,sequencer.mean_mod[1:0] sequencer.pri_rd_addr[7:0] sequencer.pri_rd_slot,11,core_clk,sequencer.read_start,rtl/eq_sequencer.sv:278,,4608,79498,79498,0.0580,0.0664,512,16719,0.0306,0.0000
G102,sequencer,sequencer,sequencer.next_index[8:0],9,core_clk,sequencer.decide,rtl/eq_sequencer.sv:207,core_rst,7004,79498,79498,0.0881,0.1004,812,16719,0.0486,0.0000
G103,sequencer,sequencer,sequencer.next_pass[0][1:0],2,core_clk,(logic),,,15,79498,79498,0.0002,0.0002,3,16719,0.0002,0.0000
G104,sequencer,sequencer,sequencer.next_pass[1][1:0],2,core_clk,(logic),,,12,79498,79498,0.0002,0.0002,0,16719,0.0000,0.0000
G105,sequencer,sequencer,sequencer.number[5:0],6,core_clk,sequencer.entry_valid,rtl/eq_sequencer.sv:446,core_rst,47,79498,79498,0.0006,0.0001,39,16719,0.0023,0.0000
G106,sequencer,sequencer,sequencer.older,1,core_clk,(logic),rtl/eq_sequencer.sv:446,core_rst,65,79498,79498,0.0008,0.0004,41,16719,0.0025,0.0000
G107,sequencer,sequencer,sequencer.pass_active,1,core_clk,(logic),rtl/eq_sequencer.sv:207,core_rst,92,79498,79498,0.0012,0.0008,44,16719,0.0026,0.0000
G108,sequencer,sequencer,sequencer.pass_bank sequencer.pass_mod[1:0] sequencer.pass_number[1:0] sequencer.pass_sample[1:0] sequencer.pass_tag[7:0],15,core_clk,sequencer.start_pass,rtl/eq_sequencer.sv:235,,27,79498,79498,0.0003,0.0004,3,16719,0.0002,0.0000
G109,sequencer,sequencer,sequencer.pass_set[2:0],3,core_clk,(logic),rtl/eq_sequencer.sv:176,,6968,79498,79498,0.0877,0.1004,776,16719,0.0464,0.0000
G110,sequencer,sequencer,sequencer.pass_set_known,1,core_clk,(logic),rtl/eq_sequencer.sv:176,core_rst,7006,79498,79498,0.0881,0.1004,814,16719,0.0487,0.0000
G111,sequencer,sequencer,sequencer.pending_slot[1:0],2,core_clk,(logic),rtl/eq_sequencer.sv:446,,6,79498,79498,0.0001,0.0001,0,16719,0.0000,0.0000
G112,sequencer,sequencer,sequencer.pending_valid,1,core_clk,(logic),rtl/eq_sequencer.sv:446,core_rst,53,79498,79498,0.0007,0.0002,39,16719,0.0023,0.0000
G113,sequencer,sequencer,sequencer.pri_rd_en,1,core_clk,(logic),rtl/eq_sequencer.sv:260,core_rst,74890,79498,79498,0.9420,0.9336,16207,16719,0.9694,1.0000
G114,sequencer,sequencer,sequencer.reads_left[0],1,core_clk,(logic),rtl/eq_sequencer.sv:260,core_rst,9254,79498,79498,0.1164,0.1329,1062,16719,0.0635,0.0000
G115,sequencer,sequencer,sequencer.reads_left[1],1,core_clk,(logic),rtl/eq_sequencer.sv:260,synchronous,9254,79498,79498,0.1164,0.1329,1062,16719,0.0635,0.0000
G116,sequencer,sequencer,sequencer.release_slot[1:0],2,core_clk,sequencer.last_read,,,27,79498,79498,0.0003,0.0004,3,16719,0.0002,0.0000
G117,sequencer,sequencer,sequencer.sample_slot[0][1:0] sequencer.tag[0][7:0],10,core_clk,(logic),,,5,79498,79498,0.0001,0.0000,1,16719,0.0001,0.0000
G118,sequencer,sequencer,sequencer.sample_slot[1][1:0] sequencer.tag[1][7:0],10,core_clk,(logic),,,4,79498,79498,0.0001,0.0001,0,16719,0.0000,0.0000
G119,sequencer,sequencer,sequencer.set[0][2:0],3,core_clk,(logic),,,15,79498,79498,0.0002,0.0002,3,16719,0.0002,0.0000
G120,sequencer,sequencer,sequencer.set[1][2:0],3,core_clk,(logic),,,12,79498,79498,0.0002,0.0002,0,16719,0.0000,0.0000
G121,sequencer,sequencer,sequencer.state[0][1:0],2,core_clk,(logic),,synchronous,76,79498,79498,0.0010,0.0005,44,16719,0.0026,0.0000
G122,sequencer,sequencer,sequencer.state[1][1:0],2,core_clk,(logic),,synchronous,70,79498,79498,0.0009,0.0005,38,16719,0.0023,0.0000
G123,sequencer,sequencer,sequencer.swap_hold[1:0],2,core_clk,(logic),rtl/eq_sequencer.sv:537,core_rst,42,79498,79498,0.0005,0.0000,42,16719,0.0025,0.0000
G124,soft mappers,llr_if.mapper,llr_if.mapper.gain_3[0][47:0] llr_if.mapper.square_3[0][63:0],112,llr_if.mapper_clk,(logic),,,9380,79498,9380,0.1180,0.1347,1076,16719,0.0644,0.0000
G125,soft mappers,llr_if.mapper,llr_if.mapper.phase_in,1,llr_if.mapper_clk,llr_if.mapper.in_valid,rtl/eq_soft_mapper.sv:26,core_rst,9254,79498,9380,0.1164,0.1329,1062,16719,0.0635,0.0000
G126,soft mappers,llr_if.mapper,llr_if.mapper.sign_bit_1[0][31:0] llr_if.mapper.soft_1[0][31:0] llr_if.mapper.soft_2[0][31:0] llr_if.mapper.soft_3[0][31:0],128,llr_if.mapper_clk,(logic),,"synchronous, under the enable",9380,79498,9380,0.1180,0.1347,1076,16719,0.0644,0.0000
G127,soft mappers,llr_if.mapper.variance.halves,llr_if.mapper.variance.halves.first_sum[17:0],18,llr_if.mapper_clk,(logic),rtl/eq_soft_mapper.sv:314,,4608,79498,9380,0.0580,0.0664,512,16719,0.0306,0.0000
G128,soft mappers,read_mapper,read_mapper.gain_3[0][47:0],48,mapper_clk,(logic),,,69484,79498,69484,0.8740,1.0000,7806,16719,0.4669,0.0000
G129,soft mappers,read_mapper,read_mapper.out_mean[55:0],56,mapper_clk,(logic),rtl/eq_soft_mapper.sv:357,,4608,79498,69484,0.0580,0.0664,512,16719,0.0306,0.0000
G130,soft mappers,read_mapper,read_mapper.phase_in,1,mapper_clk,map_valid,rtl/eq_soft_mapper.sv:26,core_rst,9254,79498,69484,0.1164,0.1329,1062,16719,0.0635,0.0000
G131,soft mappers,read_mapper,read_mapper.sign_bit_1[0][31:0] read_mapper.soft_1[0][31:0] read_mapper.soft_2[0][31:0] read_mapper.soft_3[0][31:0],128,mapper_clk,(logic),,,69484,79498,69484,0.8740,1.0000,7806,16719,0.4669,0.0000
