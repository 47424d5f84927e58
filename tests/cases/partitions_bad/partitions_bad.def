# ==============================================================================
# partitions_bad.def : slices 18 um below the top's region
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN partitions_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 200000 ) ;
ROW ROW_0 asap7sc7p5t 0 120000 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 120270 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 120540 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 120810 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 121080 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 121350 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 121620 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 121890 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 122160 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 122430 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 122700 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 122970 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 123240 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 123510 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 123780 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 124050 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 124320 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 124590 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 124860 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 125130 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 125400 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 125670 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 125940 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 126210 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 126480 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 126750 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 127020 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 127290 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 127560 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 127830 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 128100 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 128370 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 128640 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 128910 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 129180 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 129450 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 129720 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 129990 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 130260 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 130530 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 130800 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 131070 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 131340 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 131610 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 131880 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 132150 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 132420 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 132690 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 132960 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 133230 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 133500 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 133770 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 134040 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 134310 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 134580 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 134850 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 135120 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 135390 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 135660 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 135930 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 136200 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 136470 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 136740 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 137010 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 137280 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 137550 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 137820 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 138090 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 138360 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 138630 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 138900 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 139170 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 139440 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 139710 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 139980 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 140250 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 140520 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 140790 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 141060 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 141330 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 141600 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 141870 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 142140 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 142410 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 142680 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 142950 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 143220 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 143490 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 143760 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 144030 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 144300 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 144570 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 144840 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 145110 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 145380 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 145650 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 145920 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 146190 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 146460 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 146730 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 147000 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 147270 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 147540 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 147810 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 148080 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 148350 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 148620 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 148890 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 149160 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 149430 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 149700 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 149970 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 150240 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 150510 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 150780 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 151050 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 151320 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 151590 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 151860 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 152130 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 152400 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 152670 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 152940 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 153210 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 153480 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 153750 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 154020 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 154290 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 154560 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 154830 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 155100 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 155370 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 155640 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 155910 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 156180 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 156450 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 156720 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 156990 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 157260 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 157530 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 157800 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 158070 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 158340 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 158610 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 158880 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 159150 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 159420 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 159690 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 159960 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 160230 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 160500 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 160770 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 161040 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 161310 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 161580 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 161850 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 162120 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 162390 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 162660 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 162930 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 163200 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 163470 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 163740 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 164010 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 164280 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 164550 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 164820 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 165090 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 165360 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 165630 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 165900 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 166170 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 166440 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 166710 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 166980 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 167250 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 167520 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 167790 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 168060 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 168330 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 168600 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 168870 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 169140 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 169410 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 169680 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 169950 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 170220 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 170490 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 170760 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 171030 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 171300 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 171570 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 171840 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 172110 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 172380 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 172650 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 172920 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 173190 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 173460 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 173730 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 174000 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 0 174270 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 0 174540 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 0 174810 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 0 175080 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 175350 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 0 175620 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 0 175890 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 176160 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 0 176430 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 0 176700 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 0 176970 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 0 177240 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 0 177510 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 0 177780 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 0 178050 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 178320 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 0 178590 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 0 178860 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 0 179130 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 179400 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 179670 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 0 179940 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 0 180210 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 0 180480 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 0 180750 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 0 181020 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 0 181290 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 0 181560 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 0 181830 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 0 182100 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 0 182370 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 0 182640 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 0 182910 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 0 183180 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 0 183450 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 0 183720 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 0 183990 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 0 184260 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 0 184530 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 184800 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 0 185070 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 0 185340 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 0 185610 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 0 185880 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 0 186150 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 0 186420 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 0 186690 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 0 186960 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 0 187230 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 0 187500 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 0 187770 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 0 188040 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 0 188310 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 0 188580 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 0 188850 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 189120 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 0 189390 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 0 189660 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 0 189930 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 0 190200 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 0 190470 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 0 190740 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 0 191010 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 0 191280 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 0 191550 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 0 191820 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 0 192090 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 0 192360 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 0 192630 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 0 192900 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 0 193170 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 193440 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 0 193710 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 0 193980 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 0 194250 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 0 194520 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 0 194790 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 0 195060 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 0 195330 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 195600 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 0 195870 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 0 196140 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 0 196410 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 0 196680 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 0 196950 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 0 197220 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 0 197490 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 0 197760 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 0 198030 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 0 198300 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 0 198570 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 0 198840 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 0 199110 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 0 199380 N DO 8518 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 0 199650 FS DO 8518 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 0 199920 N DO 8518 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 sve_slice + FIXED ( 0 2000 ) N ;
    - u_slice1 sve_slice + FIXED ( 112000 2000 ) N ;
    - u_slice2 sve_slice + FIXED ( 224000 2000 ) N ;
    - u_slice3 sve_slice + FIXED ( 336000 2000 ) N ;
END COMPONENTS
END DESIGN
