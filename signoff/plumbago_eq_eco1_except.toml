# written by eco/write_except.py from eco/eco1_changed_cells.txt (its swept gates) and the ECO's new flops
[frozen]
except = [
  "_119045_",
  "_119046_",
  "_119047_",
  "_119048_",
  "_119052_",
  "_119053_",
  "_119073_",
  "_119076_",
  "_119077_",
  "_119078_",
  "_119079_",
  "_119080_",
  "_119091_",
  "_119092_",
  "_119093_",
  "_119103_",
  "_119104_",
  "_119105_",
  "_119106_",
  "_119107_",
  "_119108_",
  "_119116_",
  "_119117_",
  "_119118_",
  "_119119_",
  "_119120_",
  "_119121_",
  "_119135_",
  "_119136_",
  "_119138_",
  "_119139_",
  "_119140_",
  "_119141_",
  "_119142_",
  "_119145_",
  "_119152_",
  "_119153_",
  "_119154_",
  "_119155_",
  "_119156_",
  "_119157_",
  "_119158_",
  "_119159_",
  "_119187_",
  "_119188_",
  "_119189_",
  "_119190_",
  "_119191_",
  "_119192_",
  "_119193_",
  "_119194_",
  "_119195_",
  "_119196_",
  "_119197_",
  "_119198_",
  "_119199_",
  "_119201_",
  "_119202_",
  "_119203_",
  "_119204_",
  "_119205_",
  "_119206_",
  "_119207_",
  "_119208_",
  "_119209_",
  "_119210_",
  "_119211_",
  "_119212_",
  "_119213_",
  "_119229_",
  "_119230_",
  "_119231_",
  "_119237_",
  "_119239_",
  "_119240_",
  "_119241_",
  "_119242_",
  "_119243_",
  "_119244_",
  "_119245_",
  "_119246_",
  "_119247_",
  "_119248_",
  "_119249_",
  "_119250_",
  "_119251_",
  "_119252_",
  "_119253_",
  "_119254_",
  "_119255_",
  "_119256_",
  "_119257_",
  "_119258_",
  "_119259_",
  "_119260_",
  "_119261_",
  "_119262_",
  "_119263_",
  "_119264_",
  "_119265_",
  "_119308_",
  "_119309_",
  "_119313_",
  "_119314_",
  "_119315_",
  "_119318_",
  "_119319_",
  "_119324_",
  "_119327_",
  "_119328_",
  "_119330_",
  "_119333_",
  "_119334_",
  "_119336_",
  "_119337_",
  "_119338_",
  "_119339_",
  "_119340_",
  "_119342_",
  "_119347_",
  "_119348_",
  "_119352_",
  "_119353_",
  "_119355_",
  "_119356_",
  "_119357_",
  "_119359_",
  "_119361_",
  "_119362_",
  "_119364_",
  "_119365_",
  "_119366_",
  "_119367_",
  "_119368_",
  "_119370_",
  "_119373_",
  "_119374_",
  "_119375_",
  "_119376_",
  "_119378_",
  "_119379_",
  "_119381_",
  "_119382_",
  "_119383_",
  "_119384_",
  "_119385_",
  "_119386_",
  "_119387_",
  "_119388_",
  "_119389_",
  "_119390_",
  "_119391_",
  "_119392_",
  "_119393_",
  "_119394_",
  "_119396_",
  "_119398_",
  "_119400_",
  "_119402_",
  "_119403_",
  "_119411_",
  "_119419_",
  "_119421_",
  "_119422_",
  "_119423_",
  "_119424_",
  "_119425_",
  "_119428_",
  "_119430_",
  "_119431_",
  "_119439_",
  "_119440_",
  "_119442_",
  "_119444_",
  "_119445_",
  "_119446_",
  "_119447_",
  "_119448_",
  "_119450_",
  "_119451_",
  "_119452_",
  "_119453_",
  "_119454_",
  "_119459_",
  "_119460_",
  "_119462_",
  "_119463_",
  "_119466_",
  "_119467_",
  "_119469_",
  "_119471_",
  "_119472_",
  "_119474_",
  "_119475_",
  "_119476_",
  "_119477_",
  "_119478_",
  "_119480_",
  "_119482_",
  "_119483_",
  "_119484_",
  "_119486_",
  "_119487_",
  "_119494_",
  "_119495_",
  "_119498_",
  "_119499_",
  "_119500_",
  "_119501_",
  "_119502_",
  "_119505_",
  "_119506_",
  "_119507_",
  "_119508_",
  "_119511_",
  "_119513_",
  "_119515_",
  "_119516_",
  "_119519_",
  "_119523_",
  "_119528_",
  "_119530_",
  "_119532_",
  "_119533_",
  "_119534_",
  "_119535_",
  "_119536_",
  "_119539_",
  "_119541_",
  "_119542_",
  "_119550_",
  "_119552_",
  "_119554_",
  "_119555_",
  "_119556_",
  "_119557_",
  "_119558_",
  "_119559_",
  "_119561_",
  "_119562_",
  "_119563_",
  "_119564_",
  "_119566_",
  "_119571_",
  "_119572_",
  "_119574_",
  "_119575_",
  "_119578_",
  "_119579_",
  "_119581_",
  "_119583_",
  "_119584_",
  "_119586_",
  "_119587_",
  "_119588_",
  "_119589_",
  "_119590_",
  "_119592_",
  "_119594_",
  "_119595_",
  "_119596_",
  "_119597_",
  "_119598_",
  "_119605_",
  "_119607_",
  "_119610_",
  "_119612_",
  "_119615_",
  "_119616_",
  "_119618_",
  "_119619_",
  "_119620_",
  "_119621_",
  "_119622_",
  "_119623_",
  "_119625_",
  "_119626_",
  "_119627_",
  "_119628_",
  "_119629_",
  "_119636_",
  "_119638_",
  "_119641_",
  "_119643_",
  "_119645_",
  "_119646_",
  "_119647_",
  "_119648_",
  "_119649_",
  "_119650_",
  "_119651_",
  "_119652_",
  "_119653_",
  "_119655_",
  "_119656_",
  "_119657_",
  "_119658_",
  "_119659_",
  "_119661_",
  "_119662_",
  "_119665_",
  "_119666_",
  "_119667_",
  "_119668_",
  "_119669_",
  "_119670_",
  "_119671_",
  "_119672_",
  "_119673_",
  "_119674_",
  "_119675_",
  "_119676_",
  "_119677_",
  "_119678_",
  "_119679_",
  "_119680_",
  "_119681_",
  "_119682_",
  "_119683_",
  "_119728_",
  "_119731_",
  "_119732_",
  "_119733_",
  "_119734_",
  "_119735_",
  "_119736_",
  "_119739_",
  "_119740_",
  "_119741_",
  "_119742_",
  "_119743_",
  "_119744_",
  "_119745_",
  "_119751_",
  "_119752_",
  "_119753_",
  "_119790_",
  "_119791_",
  "_119794_",
  "_119795_",
  "_119799_",
  "_119800_",
  "_119801_",
  "_119802_",
  "_119804_",
  "_119805_",
  "_164548_",
  "_164549_",
  "_164550_",
  "_164551_",
  "_164552_",
  "_164553_",
  "_164554_",
  "_164555_",
  "_164556_",
  "_164557_",
  "_164659_",
  "_164661_",
  "_164662_",
  "_164663_",
  "_164664_",
  "_164665_",
  "_164666_",
  "_164667_",
  "_164668_",
  "_164674_",
  "_164675_",
  "_164676_",
  "_164677_",
  "_164678_",
  "_164679_",
  "_164680_",
  "_164681_",
  "_164682_",
  "_164683_",
  "_164684_",
  "_164685_",
  "_164686_",
  "_164811_",
  "_164812_",
  "_164853_",
  "_164956_",
  "_164957_",
  "_164958_",
  "_164959_",
  "_164960_",
  "_164961_",
  "_164962_",
  "_164963_",
  "_164964_",
  "_164965_",
  "_164966_",
  "_164967_",
  "_164968_",
  "_164969_",
  "_164970_",
  "_164971_",
  "hold15768",
  "place10680",
  "place10725",
  "place10775",
  "place10979",
  "place11053",
  "place11104",
  "place11184",
  "place11198",
  "place11340",
  "place11343",
  "place11390",
  "place11476",
  "place11671",
  "place11782",
  "place11785",
  "place11889",
  "place11897",
  "place12035",
  "place12150",
  "place12162",
  "place12216",
  "place12231",
  "place12256",
  "place12259",
  "place12263",
  "place12408",
  "place12421",
  "place13240",
  "place13263",
  "place13382",
  "place13392",
  "place13393",
  "place13394",
  "place13395",
  "place13396",
  "place13397",
  "place13398",
  "place13399",
  "place13400",
  "place13401",
  "place13402",
  "place13403",
  "place13404",
  "rebuffer14125",
  "wire612",
  "wire613",
  "wire616",
  "wire619",
  "wire621",
  "wire624",
  "wire628",
  "wire631",
  "wire634",
  "wire638",
  "wire641",
  "wire7681",
  "core_cfg.sent_count\\[0\\]$_SDFFE_PP0P_",
  "core_cfg.sent_count\\[1\\]$_SDFFE_PP0P_",
  "core_cfg.sent_count\\[2\\]$_SDFFE_PP0P_",
  "core_cfg.sent_count\\[3\\]$_SDFFE_PP0P_",
  "core_cfg.sent_count\\[4\\]$_SDFFE_PP0P_",
  "core_cfg.sent_count\\[5\\]$_SDFFE_PP0P_",
  "core_cfg.sent_count\\[6\\]$_SDFFE_PP0P_",
  "core_cfg.sent_count\\[7\\]$_SDFFE_PP0P_",
  "core_cfg.sts_count\\[0\\]$_DFFE_PP_",
  "core_cfg.sts_count\\[1\\]$_DFFE_PP_",
  "core_cfg.sts_count\\[2\\]$_DFFE_PP_",
  "core_cfg.sts_count\\[3\\]$_DFFE_PP_",
  "core_cfg.sts_count\\[4\\]$_DFFE_PP_",
  "core_cfg.sts_count\\[5\\]$_DFFE_PP_",
  "core_cfg.sts_count\\[6\\]$_DFFE_PP_",
  "core_cfg.sts_count\\[7\\]$_DFFE_PP_",
  "core_cfg.sts_pass\\[0\\]$_DFFE_PP_",
  "core_cfg.sts_pass\\[1\\]$_DFFE_PP_",
  "core_cfg.sts_set\\[0\\]$_DFFE_PP_",
  "core_cfg.sts_set\\[1\\]$_DFFE_PP_",
  "core_cfg.sts_set\\[2\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[0\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[10\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[11\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[12\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[1\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[2\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[3\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[4\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[5\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[6\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[7\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[8\\]$_DFFE_PP_",
  "core_cfg.sts_variance\\[9\\]$_DFFE_PP_",
  "regs.status_count\\[0\\]$_SDFFE_PN0P_",
  "regs.status_count\\[1\\]$_SDFFE_PN0P_",
  "regs.status_count\\[2\\]$_SDFFE_PN0P_",
  "regs.status_count\\[3\\]$_SDFFE_PN0P_",
  "regs.status_count\\[4\\]$_SDFFE_PN0P_",
  "regs.status_count\\[5\\]$_SDFFE_PN0P_",
  "regs.status_count\\[6\\]$_SDFFE_PN0P_",
  "regs.status_count\\[7\\]$_SDFFE_PN0P_",
  "regs.status_pass\\[0\\]$_SDFFE_PN0P_",
  "regs.status_pass\\[1\\]$_SDFFE_PN0P_",
  "regs.status_set\\[0\\]$_SDFFE_PN0P_",
  "regs.status_set\\[1\\]$_SDFFE_PN0P_",
  "regs.status_set\\[2\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[0\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[10\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[11\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[12\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[1\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[2\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[3\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[4\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[5\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[6\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[7\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[8\\]$_SDFFE_PN0P_",
  "regs.status_variance\\[9\\]$_SDFFE_PN0P_",
  "sequencer.hold_count\\[0\\]$_SDFFCE_PP0P_",
  "sequencer.hold_count\\[1\\]$_SDFFCE_PP0P_",
  "sequencer.hold_count\\[2\\]$_SDFFCE_PP0P_",
  "sequencer.hold_count\\[3\\]$_SDFFCE_PP0P_",
  "sequencer.hold_count\\[4\\]$_SDFFCE_PP0P_",
  "sequencer.hold_count\\[5\\]$_SDFFCE_PP0P_",
  "sequencer.hold_count\\[6\\]$_SDFFCE_PP0P_",
  "sequencer.hold_count\\[7\\]$_SDFFCE_PP0P_",
  "sequencer.hold_pass\\[0\\]$_SDFFCE_PP0P_",
  "sequencer.hold_pass\\[1\\]$_SDFFCE_PP0P_",
  "sequencer.hold_set\\[0\\]$_SDFFCE_PP0P_",
  "sequencer.hold_set\\[1\\]$_SDFFCE_PP0P_",
  "sequencer.hold_set\\[2\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[0\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[10\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[11\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[12\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[1\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[2\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[3\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[4\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[5\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[6\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[7\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[8\\]$_SDFFCE_PP0P_",
  "sequencer.hold_variance\\[9\\]$_SDFFCE_PP0P_",
]
