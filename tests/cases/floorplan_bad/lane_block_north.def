VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 628800 1417500 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 389 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 389 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 960 756000 FS DO 1306 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 130080 1409940 N DO 768 BY 1 STEP 480 0 ;
COMPONENTS 298 ;
    - u_cache_ref.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 960 994140 ) W ;
    - u_cache_bg.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 508800 994140 ) FW ;
    - u_tag_store.entry_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 960 3780 ) N ;
    - u_tag_store.entry_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 17760 3780 ) N ;
    - u_tag_store.entry_q\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 34560 3780 ) N ;
    - u_tag_store.entry_q\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 51360 3780 ) N ;
    - u_tag_store.entry_q\[4\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 68160 3780 ) N ;
    - u_tag_store.entry_q\[5\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 84960 3780 ) N ;
    - u_tag_store.entry_q\[6\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 960 7560 ) N ;
    - u_tag_store.entry_q\[7\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 17760 7560 ) N ;
    - u_tag_store.entry_q\[8\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 34560 7560 ) N ;
    - u_tag_store.entry_q\[9\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 51360 7560 ) N ;
    - u_tag_store.entry_q\[10\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 68160 7560 ) N ;
    - u_tag_store.entry_q\[11\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 84960 7560 ) N ;
    - u_scan_buffer sg13g2_buf_1 + PLACED ( 101760 3780 ) N ;
    - u_win_walk.nand_0 sg13g2_nand2_1 + PLACED ( 960 756000 ) N ;
    - u_win_walk.nand_1 sg13g2_nand2_1 + PLACED ( 2880 756000 ) N ;
    - u_win_walk.nand_2 sg13g2_nand2_1 + PLACED ( 4800 756000 ) N ;
    - u_win_walk.nand_3 sg13g2_nand2_1 + PLACED ( 6720 756000 ) N ;
    - u_win_walk.nand_4 sg13g2_nand2_1 + PLACED ( 8640 756000 ) N ;
    - u_win_walk.nand_5 sg13g2_nand2_1 + PLACED ( 10560 756000 ) N ;
    - u_win_walk.nand_6 sg13g2_nand2_1 + PLACED ( 12480 756000 ) N ;
    - u_win_walk.nand_7 sg13g2_nand2_1 + PLACED ( 14400 756000 ) N ;
    - u_win_walk.nand_8 sg13g2_nand2_1 + PLACED ( 16320 756000 ) N ;
    - u_win_walk.nand_9 sg13g2_nand2_1 + PLACED ( 18240 756000 ) N ;
    - u_win_walk.nand_10 sg13g2_nand2_1 + PLACED ( 20160 756000 ) N ;
    - u_win_walk.nand_11 sg13g2_nand2_1 + PLACED ( 22080 756000 ) N ;
    - u_win_walk.nand_12 sg13g2_nand2_1 + PLACED ( 24000 756000 ) N ;
    - u_win_walk.nand_13 sg13g2_nand2_1 + PLACED ( 25920 756000 ) N ;
    - u_win_walk.nand_14 sg13g2_nand2_1 + PLACED ( 27840 756000 ) N ;
    - u_win_walk.nand_15 sg13g2_nand2_1 + PLACED ( 29760 756000 ) N ;
    - u_win_walk.nand_16 sg13g2_nand2_1 + PLACED ( 31680 756000 ) N ;
    - u_win_walk.nand_17 sg13g2_nand2_1 + PLACED ( 33600 756000 ) N ;
    - u_win_walk.nand_18 sg13g2_nand2_1 + PLACED ( 35520 756000 ) N ;
    - u_win_walk.nand_19 sg13g2_nand2_1 + PLACED ( 37440 756000 ) N ;
    - u_win_walk.nand_20 sg13g2_nand2_1 + PLACED ( 39360 756000 ) N ;
    - u_win_walk.nand_21 sg13g2_nand2_1 + PLACED ( 41280 756000 ) N ;
    - u_win_walk.nand_22 sg13g2_nand2_1 + PLACED ( 43200 756000 ) N ;
    - u_win_walk.nand_23 sg13g2_nand2_1 + PLACED ( 45120 756000 ) N ;
    - u_win_walk.nand_24 sg13g2_nand2_1 + PLACED ( 47040 756000 ) N ;
    - u_win_walk.nand_25 sg13g2_nand2_1 + PLACED ( 48960 756000 ) N ;
    - u_win_walk.nand_26 sg13g2_nand2_1 + PLACED ( 50880 756000 ) N ;
    - u_win_walk.nand_27 sg13g2_nand2_1 + PLACED ( 52800 756000 ) N ;
    - u_win_walk.nand_28 sg13g2_nand2_1 + PLACED ( 54720 756000 ) N ;
    - u_win_walk.nand_29 sg13g2_nand2_1 + PLACED ( 56640 756000 ) N ;
    - u_win_walk.nand_30 sg13g2_nand2_1 + PLACED ( 58560 756000 ) N ;
    - u_win_walk.nand_31 sg13g2_nand2_1 + PLACED ( 60480 756000 ) N ;
    - u_win_walk.nand_32 sg13g2_nand2_1 + PLACED ( 62400 756000 ) N ;
    - u_win_walk.nand_33 sg13g2_nand2_1 + PLACED ( 64320 756000 ) N ;
    - u_win_walk.nand_34 sg13g2_nand2_1 + PLACED ( 66240 756000 ) N ;
    - u_win_walk.nand_35 sg13g2_nand2_1 + PLACED ( 68160 756000 ) N ;
    - u_win_walk.nand_36 sg13g2_nand2_1 + PLACED ( 70080 756000 ) N ;
    - u_win_walk.nand_37 sg13g2_nand2_1 + PLACED ( 72000 756000 ) N ;
    - u_win_walk.nand_38 sg13g2_nand2_1 + PLACED ( 73920 756000 ) N ;
    - u_win_walk.nand_39 sg13g2_nand2_1 + PLACED ( 75840 756000 ) N ;
    - u_win_walk.nand_40 sg13g2_nand2_1 + PLACED ( 77760 756000 ) N ;
    - u_win_walk.nand_41 sg13g2_nand2_1 + PLACED ( 79680 756000 ) N ;
    - u_win_walk.nand_42 sg13g2_nand2_1 + PLACED ( 81600 756000 ) N ;
    - u_win_walk.nand_43 sg13g2_nand2_1 + PLACED ( 83520 756000 ) N ;
    - u_win_walk.nand_44 sg13g2_nand2_1 + PLACED ( 85440 756000 ) N ;
    - u_win_walk.nand_45 sg13g2_nand2_1 + PLACED ( 87360 756000 ) N ;
    - u_win_walk.nand_46 sg13g2_nand2_1 + PLACED ( 89280 756000 ) N ;
    - u_win_walk.nand_47 sg13g2_nand2_1 + PLACED ( 91200 756000 ) N ;
    - u_win_walk.nand_48 sg13g2_nand2_1 + PLACED ( 93120 756000 ) N ;
    - u_win_walk.nand_49 sg13g2_nand2_1 + PLACED ( 95040 756000 ) N ;
    - u_win_walk.nand_50 sg13g2_nand2_1 + PLACED ( 96960 756000 ) N ;
    - u_win_walk.nand_51 sg13g2_nand2_1 + PLACED ( 98880 756000 ) N ;
    - u_win_walk.nand_52 sg13g2_nand2_1 + PLACED ( 100800 756000 ) N ;
    - u_win_walk.nand_53 sg13g2_nand2_1 + PLACED ( 102720 756000 ) N ;
    - u_win_walk.nand_54 sg13g2_nand2_1 + PLACED ( 104640 756000 ) N ;
    - u_win_walk.nand_55 sg13g2_nand2_1 + PLACED ( 106560 756000 ) N ;
    - u_win_walk.nand_56 sg13g2_nand2_1 + PLACED ( 108480 756000 ) N ;
    - u_win_walk.nand_57 sg13g2_nand2_1 + PLACED ( 110400 756000 ) N ;
    - u_win_walk.nand_58 sg13g2_nand2_1 + PLACED ( 112320 756000 ) N ;
    - u_win_walk.nand_59 sg13g2_nand2_1 + PLACED ( 114240 756000 ) N ;
    - u_win_walk.nand_60 sg13g2_nand2_1 + PLACED ( 116160 756000 ) N ;
    - u_win_walk.nand_61 sg13g2_nand2_1 + PLACED ( 118080 756000 ) N ;
    - u_win_walk.nand_62 sg13g2_nand2_1 + PLACED ( 120000 756000 ) N ;
    - u_win_walk.nand_63 sg13g2_nand2_1 + PLACED ( 121920 756000 ) N ;
    - u_win_walk.nand_64 sg13g2_nand2_1 + PLACED ( 123840 756000 ) N ;
    - u_win_walk.nand_65 sg13g2_nand2_1 + PLACED ( 125760 756000 ) N ;
    - u_win_walk.nand_66 sg13g2_nand2_1 + PLACED ( 127680 756000 ) N ;
    - u_win_walk.nand_67 sg13g2_nand2_1 + PLACED ( 129600 756000 ) N ;
    - u_win_walk.nand_68 sg13g2_nand2_1 + PLACED ( 131520 756000 ) N ;
    - u_win_walk.nand_69 sg13g2_nand2_1 + PLACED ( 133440 756000 ) N ;
    - u_win_walk.nand_70 sg13g2_nand2_1 + PLACED ( 135360 756000 ) N ;
    - u_win_walk.nand_71 sg13g2_nand2_1 + PLACED ( 137280 756000 ) N ;
    - u_win_walk.nand_72 sg13g2_nand2_1 + PLACED ( 139200 756000 ) N ;
    - u_win_walk.nand_73 sg13g2_nand2_1 + PLACED ( 141120 756000 ) N ;
    - u_win_walk.nand_74 sg13g2_nand2_1 + PLACED ( 143040 756000 ) N ;
    - u_win_walk.nand_75 sg13g2_nand2_1 + PLACED ( 144960 756000 ) N ;
    - u_win_walk.nand_76 sg13g2_nand2_1 + PLACED ( 146880 756000 ) N ;
    - u_win_walk.nand_77 sg13g2_nand2_1 + PLACED ( 148800 756000 ) N ;
    - u_win_walk.nand_78 sg13g2_nand2_1 + PLACED ( 150720 756000 ) N ;
    - u_win_walk.nand_79 sg13g2_nand2_1 + PLACED ( 152640 756000 ) N ;
    - u_win_walk.nand_80 sg13g2_nand2_1 + PLACED ( 154560 756000 ) N ;
    - u_win_walk.nand_81 sg13g2_nand2_1 + PLACED ( 156480 756000 ) N ;
    - u_win_walk.nand_82 sg13g2_nand2_1 + PLACED ( 158400 756000 ) N ;
    - u_win_walk.nand_83 sg13g2_nand2_1 + PLACED ( 160320 756000 ) N ;
    - u_win_walk.nand_84 sg13g2_nand2_1 + PLACED ( 162240 756000 ) N ;
    - u_win_walk.nand_85 sg13g2_nand2_1 + PLACED ( 164160 756000 ) N ;
    - u_win_walk.nand_86 sg13g2_nand2_1 + PLACED ( 166080 756000 ) N ;
    - u_win_walk.nand_87 sg13g2_nand2_1 + PLACED ( 168000 756000 ) N ;
    - u_win_walk.nand_88 sg13g2_nand2_1 + PLACED ( 169920 756000 ) N ;
    - u_win_walk.nand_89 sg13g2_nand2_1 + PLACED ( 171840 756000 ) N ;
    - u_win_walk.nand_90 sg13g2_nand2_1 + PLACED ( 173760 756000 ) N ;
    - u_win_walk.nand_91 sg13g2_nand2_1 + PLACED ( 175680 756000 ) N ;
    - u_win_walk.nand_92 sg13g2_nand2_1 + PLACED ( 177600 756000 ) N ;
    - u_win_walk.nand_93 sg13g2_nand2_1 + PLACED ( 179520 756000 ) N ;
    - u_win_walk.nand_94 sg13g2_nand2_1 + PLACED ( 181440 756000 ) N ;
    - u_win_walk.nand_95 sg13g2_nand2_1 + PLACED ( 183360 756000 ) N ;
    - u_win_walk.nand_96 sg13g2_nand2_1 + PLACED ( 185280 756000 ) N ;
    - u_win_walk.nand_97 sg13g2_nand2_1 + PLACED ( 187200 756000 ) N ;
    - u_win_walk.nand_98 sg13g2_nand2_1 + PLACED ( 189120 756000 ) N ;
    - u_win_walk.nand_99 sg13g2_nand2_1 + PLACED ( 191040 756000 ) N ;
    - u_win_walk.nand_100 sg13g2_nand2_1 + PLACED ( 192960 756000 ) N ;
    - u_win_walk.nand_101 sg13g2_nand2_1 + PLACED ( 194880 756000 ) N ;
    - u_win_walk.nand_102 sg13g2_nand2_1 + PLACED ( 196800 756000 ) N ;
    - u_win_walk.nand_103 sg13g2_nand2_1 + PLACED ( 198720 756000 ) N ;
    - u_win_walk.nand_104 sg13g2_nand2_1 + PLACED ( 200640 756000 ) N ;
    - u_win_walk.nand_105 sg13g2_nand2_1 + PLACED ( 202560 756000 ) N ;
    - u_win_walk.nand_106 sg13g2_nand2_1 + PLACED ( 204480 756000 ) N ;
    - u_win_walk.nand_107 sg13g2_nand2_1 + PLACED ( 206400 756000 ) N ;
    - u_win_walk.nand_108 sg13g2_nand2_1 + PLACED ( 208320 756000 ) N ;
    - u_win_walk.nand_109 sg13g2_nand2_1 + PLACED ( 210240 756000 ) N ;
    - u_win_walk.nand_110 sg13g2_nand2_1 + PLACED ( 212160 756000 ) N ;
    - u_win_walk.nand_111 sg13g2_nand2_1 + PLACED ( 214080 756000 ) N ;
    - u_win_walk.nand_112 sg13g2_nand2_1 + PLACED ( 216000 756000 ) N ;
    - u_win_walk.nand_113 sg13g2_nand2_1 + PLACED ( 217920 756000 ) N ;
    - u_win_walk.nand_114 sg13g2_nand2_1 + PLACED ( 219840 756000 ) N ;
    - u_win_walk.nand_115 sg13g2_nand2_1 + PLACED ( 221760 756000 ) N ;
    - u_win_walk.nand_116 sg13g2_nand2_1 + PLACED ( 223680 756000 ) N ;
    - u_win_walk.nand_117 sg13g2_nand2_1 + PLACED ( 225600 756000 ) N ;
    - u_win_walk.nand_118 sg13g2_nand2_1 + PLACED ( 227520 756000 ) N ;
    - u_win_walk.nand_119 sg13g2_nand2_1 + PLACED ( 229440 756000 ) N ;
    - u_win_walk.nand_120 sg13g2_nand2_1 + PLACED ( 231360 756000 ) N ;
    - u_win_walk.nand_121 sg13g2_nand2_1 + PLACED ( 233280 756000 ) N ;
    - u_win_walk.nand_122 sg13g2_nand2_1 + PLACED ( 235200 756000 ) N ;
    - u_win_walk.nand_123 sg13g2_nand2_1 + PLACED ( 237120 756000 ) N ;
    - u_win_walk.nand_124 sg13g2_nand2_1 + PLACED ( 239040 756000 ) N ;
    - u_win_walk.nand_125 sg13g2_nand2_1 + PLACED ( 240960 756000 ) N ;
    - u_win_walk.nand_126 sg13g2_nand2_1 + PLACED ( 242880 756000 ) N ;
    - u_win_walk.nand_127 sg13g2_nand2_1 + PLACED ( 244800 756000 ) N ;
    - u_win_walk.nand_128 sg13g2_nand2_1 + PLACED ( 246720 756000 ) N ;
    - u_win_walk.nand_129 sg13g2_nand2_1 + PLACED ( 248640 756000 ) N ;
    - u_win_walk.nand_130 sg13g2_nand2_1 + PLACED ( 250560 756000 ) N ;
    - u_win_walk.nand_131 sg13g2_nand2_1 + PLACED ( 252480 756000 ) N ;
    - u_win_walk.nand_132 sg13g2_nand2_1 + PLACED ( 254400 756000 ) N ;
    - u_win_walk.nand_133 sg13g2_nand2_1 + PLACED ( 256320 756000 ) N ;
    - u_win_walk.nand_134 sg13g2_nand2_1 + PLACED ( 258240 756000 ) N ;
    - u_win_walk.nand_135 sg13g2_nand2_1 + PLACED ( 260160 756000 ) N ;
    - u_win_walk.nand_136 sg13g2_nand2_1 + PLACED ( 262080 756000 ) N ;
    - u_win_walk.nand_137 sg13g2_nand2_1 + PLACED ( 264000 756000 ) N ;
    - u_win_walk.nand_138 sg13g2_nand2_1 + PLACED ( 265920 756000 ) N ;
    - u_win_walk.nand_139 sg13g2_nand2_1 + PLACED ( 267840 756000 ) N ;
    - u_win_walk.nand_140 sg13g2_nand2_1 + PLACED ( 269760 756000 ) N ;
    - u_win_walk.nand_141 sg13g2_nand2_1 + PLACED ( 271680 756000 ) N ;
    - u_win_walk.nand_142 sg13g2_nand2_1 + PLACED ( 273600 756000 ) N ;
    - u_win_walk.nand_143 sg13g2_nand2_1 + PLACED ( 275520 756000 ) N ;
    - u_win_walk.nand_144 sg13g2_nand2_1 + PLACED ( 277440 756000 ) N ;
    - u_win_walk.nand_145 sg13g2_nand2_1 + PLACED ( 279360 756000 ) N ;
    - u_win_walk.nand_146 sg13g2_nand2_1 + PLACED ( 281280 756000 ) N ;
    - u_win_walk.nand_147 sg13g2_nand2_1 + PLACED ( 283200 756000 ) N ;
    - u_win_walk.nand_148 sg13g2_nand2_1 + PLACED ( 285120 756000 ) N ;
    - u_win_walk.nand_149 sg13g2_nand2_1 + PLACED ( 287040 756000 ) N ;
    - u_win_walk.nand_150 sg13g2_nand2_1 + PLACED ( 288960 756000 ) N ;
    - u_win_walk.nand_151 sg13g2_nand2_1 + PLACED ( 290880 756000 ) N ;
    - u_win_walk.nand_152 sg13g2_nand2_1 + PLACED ( 292800 756000 ) N ;
    - u_win_walk.nand_153 sg13g2_nand2_1 + PLACED ( 294720 756000 ) N ;
    - u_win_walk.nand_154 sg13g2_nand2_1 + PLACED ( 296640 756000 ) N ;
    - u_win_walk.nand_155 sg13g2_nand2_1 + PLACED ( 298560 756000 ) N ;
    - u_win_walk.nand_156 sg13g2_nand2_1 + PLACED ( 300480 756000 ) N ;
    - u_win_walk.nand_157 sg13g2_nand2_1 + PLACED ( 302400 756000 ) N ;
    - u_win_walk.nand_158 sg13g2_nand2_1 + PLACED ( 304320 756000 ) N ;
    - u_win_walk.nand_159 sg13g2_nand2_1 + PLACED ( 306240 756000 ) N ;
    - u_win_walk.nand_160 sg13g2_nand2_1 + PLACED ( 308160 756000 ) N ;
    - u_win_walk.nand_161 sg13g2_nand2_1 + PLACED ( 310080 756000 ) N ;
    - u_win_walk.nand_162 sg13g2_nand2_1 + PLACED ( 312000 756000 ) N ;
    - u_win_walk.nand_163 sg13g2_nand2_1 + PLACED ( 313920 756000 ) N ;
    - u_win_walk.nand_164 sg13g2_nand2_1 + PLACED ( 315840 756000 ) N ;
    - u_win_walk.nand_165 sg13g2_nand2_1 + PLACED ( 317760 756000 ) N ;
    - u_win_walk.nand_166 sg13g2_nand2_1 + PLACED ( 319680 756000 ) N ;
    - u_win_walk.nand_167 sg13g2_nand2_1 + PLACED ( 321600 756000 ) N ;
    - u_win_walk.nand_168 sg13g2_nand2_1 + PLACED ( 323520 756000 ) N ;
    - u_win_walk.nand_169 sg13g2_nand2_1 + PLACED ( 325440 756000 ) N ;
    - u_win_walk.nand_170 sg13g2_nand2_1 + PLACED ( 327360 756000 ) N ;
    - u_win_walk.nand_171 sg13g2_nand2_1 + PLACED ( 329280 756000 ) N ;
    - u_win_walk.nand_172 sg13g2_nand2_1 + PLACED ( 331200 756000 ) N ;
    - u_win_walk.nand_173 sg13g2_nand2_1 + PLACED ( 333120 756000 ) N ;
    - u_win_walk.nand_174 sg13g2_nand2_1 + PLACED ( 335040 756000 ) N ;
    - u_win_walk.nand_175 sg13g2_nand2_1 + PLACED ( 336960 756000 ) N ;
    - u_win_walk.nand_176 sg13g2_nand2_1 + PLACED ( 338880 756000 ) N ;
    - u_win_walk.nand_177 sg13g2_nand2_1 + PLACED ( 340800 756000 ) N ;
    - u_blk_queue.nand_0 sg13g2_nand2_1 + PLACED ( 130080 1409940 ) N ;
    - u_blk_queue.nand_1 sg13g2_nand2_1 + PLACED ( 132000 1409940 ) N ;
    - u_blk_queue.nand_2 sg13g2_nand2_1 + PLACED ( 133920 1409940 ) N ;
    - u_blk_queue.nand_3 sg13g2_nand2_1 + PLACED ( 135840 1409940 ) N ;
    - u_blk_queue.nand_4 sg13g2_nand2_1 + PLACED ( 137760 1409940 ) N ;
    - u_blk_queue.nand_5 sg13g2_nand2_1 + PLACED ( 139680 1409940 ) N ;
    - u_blk_queue.nand_6 sg13g2_nand2_1 + PLACED ( 141600 1409940 ) N ;
    - u_blk_queue.nand_7 sg13g2_nand2_1 + PLACED ( 143520 1409940 ) N ;
    - u_blk_queue.nand_8 sg13g2_nand2_1 + PLACED ( 145440 1409940 ) N ;
    - u_blk_queue.nand_9 sg13g2_nand2_1 + PLACED ( 147360 1409940 ) N ;
    - u_blk_queue.nand_10 sg13g2_nand2_1 + PLACED ( 149280 1409940 ) N ;
    - u_blk_queue.nand_11 sg13g2_nand2_1 + PLACED ( 151200 1409940 ) N ;
    - u_blk_queue.nand_12 sg13g2_nand2_1 + PLACED ( 153120 1409940 ) N ;
    - u_blk_queue.nand_13 sg13g2_nand2_1 + PLACED ( 155040 1409940 ) N ;
    - u_blk_queue.nand_14 sg13g2_nand2_1 + PLACED ( 156960 1409940 ) N ;
    - u_blk_queue.nand_15 sg13g2_nand2_1 + PLACED ( 158880 1409940 ) N ;
    - u_blk_queue.nand_16 sg13g2_nand2_1 + PLACED ( 160800 1409940 ) N ;
    - u_blk_queue.nand_17 sg13g2_nand2_1 + PLACED ( 162720 1409940 ) N ;
    - u_blk_queue.nand_18 sg13g2_nand2_1 + PLACED ( 164640 1409940 ) N ;
    - u_blk_queue.nand_19 sg13g2_nand2_1 + PLACED ( 166560 1409940 ) N ;
    - u_blk_queue.nand_20 sg13g2_nand2_1 + PLACED ( 168480 1409940 ) N ;
    - u_blk_queue.nand_21 sg13g2_nand2_1 + PLACED ( 170400 1409940 ) N ;
    - u_blk_queue.nand_22 sg13g2_nand2_1 + PLACED ( 172320 1409940 ) N ;
    - u_blk_queue.nand_23 sg13g2_nand2_1 + PLACED ( 174240 1409940 ) N ;
    - u_blk_queue.nand_24 sg13g2_nand2_1 + PLACED ( 176160 1409940 ) N ;
    - u_blk_queue.nand_25 sg13g2_nand2_1 + PLACED ( 178080 1409940 ) N ;
    - u_blk_queue.nand_26 sg13g2_nand2_1 + PLACED ( 180000 1409940 ) N ;
    - u_blk_queue.nand_27 sg13g2_nand2_1 + PLACED ( 181920 1409940 ) N ;
    - u_blk_queue.nand_28 sg13g2_nand2_1 + PLACED ( 183840 1409940 ) N ;
    - u_blk_queue.nand_29 sg13g2_nand2_1 + PLACED ( 185760 1409940 ) N ;
    - u_blk_queue.nand_30 sg13g2_nand2_1 + PLACED ( 187680 1409940 ) N ;
    - u_blk_queue.nand_31 sg13g2_nand2_1 + PLACED ( 189600 1409940 ) N ;
    - u_blk_queue.nand_32 sg13g2_nand2_1 + PLACED ( 191520 1409940 ) N ;
    - u_blk_queue.nand_33 sg13g2_nand2_1 + PLACED ( 193440 1409940 ) N ;
    - u_blk_queue.nand_34 sg13g2_nand2_1 + PLACED ( 195360 1409940 ) N ;
    - u_blk_queue.nand_35 sg13g2_nand2_1 + PLACED ( 197280 1409940 ) N ;
    - u_blk_queue.nand_36 sg13g2_nand2_1 + PLACED ( 199200 1409940 ) N ;
    - u_blk_queue.nand_37 sg13g2_nand2_1 + PLACED ( 201120 1409940 ) N ;
    - u_blk_queue.nand_38 sg13g2_nand2_1 + PLACED ( 203040 1409940 ) N ;
    - u_blk_queue.nand_39 sg13g2_nand2_1 + PLACED ( 204960 1409940 ) N ;
    - u_blk_queue.nand_40 sg13g2_nand2_1 + PLACED ( 206880 1409940 ) N ;
    - u_blk_queue.nand_41 sg13g2_nand2_1 + PLACED ( 208800 1409940 ) N ;
    - u_blk_queue.nand_42 sg13g2_nand2_1 + PLACED ( 210720 1409940 ) N ;
    - u_blk_queue.nand_43 sg13g2_nand2_1 + PLACED ( 212640 1409940 ) N ;
    - u_blk_queue.nand_44 sg13g2_nand2_1 + PLACED ( 214560 1409940 ) N ;
    - u_blk_queue.nand_45 sg13g2_nand2_1 + PLACED ( 216480 1409940 ) N ;
    - u_blk_queue.nand_46 sg13g2_nand2_1 + PLACED ( 218400 1409940 ) N ;
    - u_blk_queue.nand_47 sg13g2_nand2_1 + PLACED ( 220320 1409940 ) N ;
    - u_blk_queue.nand_48 sg13g2_nand2_1 + PLACED ( 222240 1409940 ) N ;
    - u_blk_queue.nand_49 sg13g2_nand2_1 + PLACED ( 224160 1409940 ) N ;
    - u_blk_queue.nand_50 sg13g2_nand2_1 + PLACED ( 226080 1409940 ) N ;
    - u_blk_queue.nand_51 sg13g2_nand2_1 + PLACED ( 228000 1409940 ) N ;
    - u_blk_queue.nand_52 sg13g2_nand2_1 + PLACED ( 229920 1409940 ) N ;
    - u_blk_queue.nand_53 sg13g2_nand2_1 + PLACED ( 231840 1409940 ) N ;
    - u_blk_queue.nand_54 sg13g2_nand2_1 + PLACED ( 233760 1409940 ) N ;
    - u_blk_queue.nand_55 sg13g2_nand2_1 + PLACED ( 235680 1409940 ) N ;
    - u_blk_queue.nand_56 sg13g2_nand2_1 + PLACED ( 237600 1409940 ) N ;
    - u_blk_queue.nand_57 sg13g2_nand2_1 + PLACED ( 239520 1409940 ) N ;
    - u_blk_queue.nand_58 sg13g2_nand2_1 + PLACED ( 241440 1409940 ) N ;
    - u_blk_queue.nand_59 sg13g2_nand2_1 + PLACED ( 243360 1409940 ) N ;
    - u_blk_queue.nand_60 sg13g2_nand2_1 + PLACED ( 245280 1409940 ) N ;
    - u_blk_queue.nand_61 sg13g2_nand2_1 + PLACED ( 247200 1409940 ) N ;
    - u_blk_queue.nand_62 sg13g2_nand2_1 + PLACED ( 249120 1409940 ) N ;
    - u_blk_queue.nand_63 sg13g2_nand2_1 + PLACED ( 251040 1409940 ) N ;
    - u_blk_queue.nand_64 sg13g2_nand2_1 + PLACED ( 252960 1409940 ) N ;
    - u_blk_queue.nand_65 sg13g2_nand2_1 + PLACED ( 254880 1409940 ) N ;
    - u_blk_queue.nand_66 sg13g2_nand2_1 + PLACED ( 256800 1409940 ) N ;
    - u_blk_queue.nand_67 sg13g2_nand2_1 + PLACED ( 258720 1409940 ) N ;
    - u_blk_queue.nand_68 sg13g2_nand2_1 + PLACED ( 260640 1409940 ) N ;
    - u_blk_queue.nand_69 sg13g2_nand2_1 + PLACED ( 262560 1409940 ) N ;
    - u_blk_queue.nand_70 sg13g2_nand2_1 + PLACED ( 264480 1409940 ) N ;
    - u_blk_queue.nand_71 sg13g2_nand2_1 + PLACED ( 266400 1409940 ) N ;
    - u_blk_queue.nand_72 sg13g2_nand2_1 + PLACED ( 268320 1409940 ) N ;
    - u_blk_queue.nand_73 sg13g2_nand2_1 + PLACED ( 270240 1409940 ) N ;
    - u_blk_queue.nand_74 sg13g2_nand2_1 + PLACED ( 272160 1409940 ) N ;
    - u_blk_queue.nand_75 sg13g2_nand2_1 + PLACED ( 274080 1409940 ) N ;
    - u_blk_queue.nand_76 sg13g2_nand2_1 + PLACED ( 276000 1409940 ) N ;
    - u_blk_queue.nand_77 sg13g2_nand2_1 + PLACED ( 277920 1409940 ) N ;
    - u_blk_queue.nand_78 sg13g2_nand2_1 + PLACED ( 279840 1409940 ) N ;
    - u_blk_queue.nand_79 sg13g2_nand2_1 + PLACED ( 281760 1409940 ) N ;
    - u_blk_queue.nand_80 sg13g2_nand2_1 + PLACED ( 283680 1409940 ) N ;
    - u_blk_queue.nand_81 sg13g2_nand2_1 + PLACED ( 285600 1409940 ) N ;
    - u_blk_queue.nand_82 sg13g2_nand2_1 + PLACED ( 287520 1409940 ) N ;
    - u_blk_queue.nand_83 sg13g2_nand2_1 + PLACED ( 289440 1409940 ) N ;
    - u_blk_queue.nand_84 sg13g2_nand2_1 + PLACED ( 291360 1409940 ) N ;
    - u_blk_queue.nand_85 sg13g2_nand2_1 + PLACED ( 293280 1409940 ) N ;
    - u_blk_queue.nand_86 sg13g2_nand2_1 + PLACED ( 295200 1409940 ) N ;
    - u_blk_queue.nand_87 sg13g2_nand2_1 + PLACED ( 297120 1409940 ) N ;
    - u_blk_queue.nand_88 sg13g2_nand2_1 + PLACED ( 299040 1409940 ) N ;
    - u_blk_queue.nand_89 sg13g2_nand2_1 + PLACED ( 300960 1409940 ) N ;
    - u_blk_queue.nand_90 sg13g2_nand2_1 + PLACED ( 302880 1409940 ) N ;
    - u_blk_queue.nand_91 sg13g2_nand2_1 + PLACED ( 304800 1409940 ) N ;
    - u_blk_queue.nand_92 sg13g2_nand2_1 + PLACED ( 306720 1409940 ) N ;
    - u_blk_queue.nand_93 sg13g2_nand2_1 + PLACED ( 308640 1409940 ) N ;
    - u_blk_queue.nand_94 sg13g2_nand2_1 + PLACED ( 310560 1409940 ) N ;
    - u_blk_queue.nand_95 sg13g2_nand2_1 + PLACED ( 312480 1409940 ) N ;
    - u_blk_queue.nand_96 sg13g2_nand2_1 + PLACED ( 314400 1409940 ) N ;
    - u_blk_queue.nand_97 sg13g2_nand2_1 + PLACED ( 316320 1409940 ) N ;
    - u_blk_queue.nand_98 sg13g2_nand2_1 + PLACED ( 318240 1409940 ) N ;
    - u_blk_queue.nand_99 sg13g2_nand2_1 + PLACED ( 320160 1409940 ) N ;
    - u_blk_queue.nand_100 sg13g2_nand2_1 + PLACED ( 322080 1409940 ) N ;
    - u_blk_queue.nand_101 sg13g2_nand2_1 + PLACED ( 324000 1409940 ) N ;
    - u_blk_queue.nand_102 sg13g2_nand2_1 + PLACED ( 325920 1409940 ) N ;
    - u_blk_queue.nand_103 sg13g2_nand2_1 + PLACED ( 327840 1409940 ) N ;
    - u_blk_queue.nand_104 sg13g2_nand2_1 + PLACED ( 329760 1409940 ) N ;
END COMPONENTS
PINS 24 ;
    - rsd_valid + NET rsd_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 160000 360 ) N ;
    - rsd_data[0] + NET rsd_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 162000 360 ) N ;
    - rsd_ready + NET rsd_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 170000 360 ) N ;
    - blk_valid + NET blk_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 180000 1417140 ) N ;
    - blk_data[0] + NET blk_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 182000 1417140 ) N ;
    - blk_ready + NET blk_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 190000 1417140 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 200000 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 202000 360 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 204000 360 ) N ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 206000 360 ) N ;
    - miss_ready + NET miss_ready + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 208000 360 ) N ;
    - pix_ready + NET pix_ready + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 210000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 212000 360 ) N ;
    - fill_credit[0] + NET fill_credit[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 230000 360 ) N ;
    - miss_valid + NET miss_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 232000 360 ) N ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 234000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 250000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 252000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 254000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 256000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 258000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 260000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 262000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 264000 360 ) N ;
END PINS
NETS 33 ;
    - rsd_valid ( PIN rsd_valid ) ;
    - rsd_data[0] ( PIN rsd_data[0] ) ;
    - rsd_ready ( PIN rsd_ready ) ;
    - blk_valid ( PIN blk_valid ) ;
    - blk_data[0] ( PIN blk_data[0] ) ;
    - blk_ready ( PIN blk_ready ) ;
    - clk ( PIN clk ) ;
    - rst_n ( PIN rst_n ) ;
    - fill_valid ( PIN fill_valid ) ;
    - fill_data[0] ( PIN fill_data[0] ) ;
    - miss_ready ( PIN miss_ready ) ;
    - pix_ready ( PIN pix_ready ) ;
    - scan_en ( PIN scan_en ) ( u_tag_store.entry_q\[0\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[1\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[2\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[3\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[4\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[5\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[6\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[7\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[8\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[9\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[10\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[11\]$_DFF_PN0_ SCE ) ;
    - fill_credit[0] ( PIN fill_credit[0] ) ;
    - miss_valid ( PIN miss_valid ) ;
    - pix_valid ( PIN pix_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tag_store.entry_q\[0\]$_DFF_PN0_ SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_tag_store.entry_q\[2\]$_DFF_PN0_ Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tag_store.entry_q\[3\]$_DFF_PN0_ SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_tag_store.entry_q\[5\]$_DFF_PN0_ Q ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_tag_store.entry_q\[6\]$_DFF_PN0_ SCD ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_tag_store.entry_q\[8\]$_DFF_PN0_ Q ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_tag_store.entry_q\[9\]$_DFF_PN0_ SCD ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_tag_store.entry_q\[11\]$_DFF_PN0_ Q ) ;
    - scan_q_0_0 ( u_tag_store.entry_q\[0\]$_DFF_PN0_ Q ) ( u_scan_buffer A ) ;
    - scan_buffered ( u_scan_buffer X ) ( u_tag_store.entry_q\[1\]$_DFF_PN0_ SCD ) ;
    - scan_q_0_1 ( u_tag_store.entry_q\[1\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[2\]$_DFF_PN0_ SCD ) ;
    - scan_q_1_0 ( u_tag_store.entry_q\[3\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[4\]$_DFF_PN0_ SCD ) ;
    - scan_q_1_1 ( u_tag_store.entry_q\[4\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[5\]$_DFF_PN0_ SCD ) ;
    - scan_q_2_0 ( u_tag_store.entry_q\[6\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[7\]$_DFF_PN0_ SCD ) ;
    - scan_q_2_1 ( u_tag_store.entry_q\[7\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[8\]$_DFF_PN0_ SCD ) ;
    - scan_q_3_0 ( u_tag_store.entry_q\[9\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[10\]$_DFF_PN0_ SCD ) ;
    - scan_q_3_1 ( u_tag_store.entry_q\[10\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[11\]$_DFF_PN0_ SCD ) ;
END NETS
END DESIGN
