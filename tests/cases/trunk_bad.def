# Clock trunk cut from a routed layout, with clknet_0__00462_ routed without its non-default rule
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holmium_rdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2280000 2280000 ) ;

NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000
    ;
END NONDEFAULTRULES

COMPONENTS 18 ;
    - clkbuf_0__00462_ sg13g2_buf_8 + SOURCE TIMING + PLACED ( 941760 1848420 ) N ;
    - clkbuf_2_0__f__00462_ sg13g2_buf_16 + SOURCE TIMING + PLACED ( 1144320 1073520 ) FS ;
    - clkbuf_3_0_0__00462_ sg13g2_buf_4 + SOURCE TIMING + PLACED ( 648480 808920 ) FS ;
    - clkbuf_3_1_0__00462_ sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1273920 1651860 ) N ;
    - clkbuf_3_2_0__00462_ sg13g2_buf_4 + SOURCE TIMING + PLACED ( 1368000 1160460 ) N ;
    - clkbuf_leaf_0__00462_ sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1151040 1134000 ) FS ;
    - clkbuf_leaf_1__00462_ sg13g2_buf_4 + SOURCE TIMING + PLACED ( 1121760 1126440 ) FS ;
    - clkbuf_leaf_2__00462_ sg13g2_buf_16 + SOURCE TIMING + PLACED ( 1074720 1107540 ) N ;
    - clkbuf_leaf_3__00462_ sg13g2_buf_16 + SOURCE TIMING + PLACED ( 895200 1031940 ) N ;
    - clkbuf_leaf_4__00462_ sg13g2_buf_8 + SOURCE TIMING + PLACED ( 840000 778680 ) FS ;
    - clkbuf_leaf_5__00462_ sg13g2_buf_4 + SOURCE TIMING + PLACED ( 1168800 1149120 ) FS ;
    - u_core.u_gate_bist.u_icg sg13g2_slgcp_1 + FIXED ( 1179840 1141560 ) FS ;
    - u_core.u_gate_capture.u_icg sg13g2_slgcp_1 + FIXED ( 1100160 1137780 ) N ;
    - u_core.u_gate_detector.u_icg sg13g2_slgcp_1 + FIXED ( 1160160 1141560 ) FS ;
    - u_core.u_gate_equalizer.u_icg sg13g2_slgcp_1 + FIXED ( 1140480 1141560 ) FS ;
    - u_core.u_gate_timing.u_icg sg13g2_slgcp_1 + FIXED ( 1119840 1141560 ) FS ;
    - u_core.u_mux_adc_clk.u_mux sg13g2_mux2_2 + PLACED ( 652320 816480 ) FS ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 905000 1960000 ) FS ;
END COMPONENTS

NETS 8 ;
    - _00462_ ( u_pad_clk p2c ) ( clkbuf_0__00462_ A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 TAPER ( 945120 1959300 ) ( * 1960140 )
      NEW Metal3 ( 945120 1958880 ) ( * 1959300 )
      NEW Metal3 ( 942720 1958880 ) ( 945120 * )
      NEW Metal2 ( 942720 1851060 ) ( * 1958880 )
      NEW Metal2 TAPER ( 942720 1850100 ) ( * 1851060 )
      NEW Metal2 ( 942720 1958880 ) Via2_YX
      NEW Metal1 TAPER ( 942720 1850100 ) Via1_XY ;
    - clknet_0__00462_ ( clkbuf_0__00462_ X ) ( clkbuf_leaf_0__00462_ A ) + USE CLOCK
      + ROUTED Metal2 TAPER ( 1152000 1136100 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 1165440 1144080 ) ( * 1144500 )
      NEW Metal3 ( 947520 1815240 ) ( 1093920 * )
      NEW Metal3 ( 1065120 1706460 ) ( 1093920 * )
      NEW Metal3 ( 1064160 1679580 ) ( 1065120 * )
      NEW Metal3 ( 1062240 1619100 ) ( 1064160 * )
      NEW Metal3 ( 1062240 1552320 ) ( 1065120 * )
      NEW Metal3 ( 1065120 1511160 ) ( 1114560 * )
      NEW Metal3 ( 1111200 1480500 ) ( 1114560 * )
      NEW Metal3 ( 1111200 1475460 ) ( 1139520 * )
      NEW Metal3 ( 1123680 1404900 ) ( 1139520 * )
      NEW Metal3 ( 1121760 1393140 ) ( 1123680 * )
      NEW Metal3 ( 1114560 1383900 ) ( 1121760 * )
      NEW Metal3 ( 1112160 1356180 ) ( 1114560 * )
      NEW Metal3 ( 1112160 1342320 ) ( 1115040 * )
      NEW Metal3 ( 1111680 1317120 ) ( 1115040 * )
      NEW Metal3 ( 1111680 1281000 ) ( 1115520 * )
      NEW Metal3 ( 1114560 1268820 ) ( 1115520 * )
      NEW Metal3 ( 1114560 1266720 ) ( 1115520 * )
      NEW Metal3 ( 1104960 1243200 ) ( 1115520 * )
      NEW Metal3 ( 1103040 1234800 ) ( 1104960 * )
      NEW Metal3 ( 1102080 1207920 ) ( 1103040 * )
      NEW Metal3 ( 1102080 1175580 ) ( 1143360 * )
      NEW Metal3 ( 1143360 1172220 ) ( 1152960 * )
      NEW Metal3 ( 1152960 1161720 ) ( 1155840 * )
      NEW Metal3 ( 1155840 1152060 ) ( 1165440 * )
      NEW Metal3 ( 1163520 1144080 ) ( 1165440 * )
      NEW Metal3 ( 1158240 1141560 ) ( 1163520 * )
      NEW Metal3 ( 1152240 1136100 ) ( 1158240 * )
      NEW Metal3 TAPER ( 1152000 1136100 ) ( 1152240 * )
      NEW Metal2 ( 1165440 1144500 ) ( * 1152060 )
      NEW Metal2 ( 1163520 1141560 ) ( * 1144080 )
      NEW Metal2 ( 1158240 1136100 ) ( * 1141560 )
      NEW Metal2 ( 1155840 1152060 ) ( * 1161720 )
      NEW Metal2 ( 1152960 1161720 ) ( * 1172220 )
      NEW Metal2 ( 1143360 1172220 ) ( * 1175580 )
      NEW Metal2 ( 1139520 1404900 ) ( * 1475460 )
      NEW Metal2 ( 1123680 1393140 ) ( * 1404900 )
      NEW Metal2 ( 1121760 1383900 ) ( * 1393140 )
      NEW Metal2 ( 1115520 1268820 ) ( * 1281000 )
      NEW Metal2 ( 1115520 1243200 ) ( * 1266720 )
      NEW Metal2 ( 1115040 1317120 ) ( * 1342320 )
      NEW Metal2 ( 1114560 1480500 ) ( * 1511160 )
      NEW Metal2 ( 1114560 1356180 ) ( * 1383900 )
      NEW Metal2 ( 1114560 1266720 ) ( * 1268820 )
      NEW Metal2 ( 1112160 1342320 ) ( * 1356180 )
      NEW Metal2 ( 1111680 1281000 ) ( * 1317120 )
      NEW Metal2 ( 1111200 1475460 ) ( * 1480500 )
      NEW Metal2 ( 1104960 1234800 ) ( * 1243200 )
      NEW Metal2 ( 1103040 1207920 ) ( * 1234800 )
      NEW Metal2 ( 1102080 1175580 ) ( * 1207920 )
      NEW Metal2 ( 1093920 1706460 ) ( * 1815240 )
      NEW Metal2 ( 1065120 1679580 ) ( * 1706460 )
      NEW Metal2 ( 1065120 1511160 ) ( * 1552320 )
      NEW Metal2 ( 1064160 1619100 ) ( * 1679580 )
      NEW Metal2 ( 1062240 1552320 ) ( * 1619100 )
      NEW Metal2 TAPER ( 947520 1848300 ) ( * 1850100 )
      NEW Metal2 ( 947520 1815240 ) ( * 1848300 )
      NEW Metal2 ( 1093920 1815240 ) Via2_YX
      NEW Metal2 ( 947520 1815240 ) Via2_YX
      NEW Metal2 ( 1093920 1706460 ) Via2_YX
      NEW Metal2 ( 1065120 1706460 ) Via2_YX
      NEW Metal2 ( 1065120 1679580 ) Via2_YX
      NEW Metal2 ( 1064160 1679580 ) Via2_YX
      NEW Metal2 ( 1064160 1619100 ) Via2_YX
      NEW Metal2 ( 1062240 1619100 ) Via2_YX
      NEW Metal2 ( 1065120 1552320 ) Via2_YX
      NEW Metal2 ( 1062240 1552320 ) Via2_YX
      NEW Metal2 ( 1114560 1511160 ) Via2_YX
      NEW Metal2 ( 1065120 1511160 ) Via2_YX
      NEW Metal2 ( 1114560 1480500 ) Via2_YX
      NEW Metal2 ( 1111200 1480500 ) Via2_YX
      NEW Metal2 ( 1139520 1475460 ) Via2_YX
      NEW Metal2 ( 1111200 1475460 ) Via2_YX
      NEW Metal2 ( 1139520 1404900 ) Via2_YX
      NEW Metal2 ( 1123680 1404900 ) Via2_YX
      NEW Metal2 ( 1123680 1393140 ) Via2_YX
      NEW Metal2 ( 1121760 1393140 ) Via2_YX
      NEW Metal2 ( 1121760 1383900 ) Via2_YX
      NEW Metal2 ( 1114560 1383900 ) Via2_YX
      NEW Metal2 ( 1114560 1356180 ) Via2_YX
      NEW Metal2 ( 1112160 1356180 ) Via2_YX
      NEW Metal2 ( 1115040 1342320 ) Via2_YX
      NEW Metal2 ( 1112160 1342320 ) Via2_YX
      NEW Metal2 ( 1115040 1317120 ) Via2_YX
      NEW Metal2 ( 1111680 1317120 ) Via2_YX
      NEW Metal2 ( 1115520 1281000 ) Via2_YX
      NEW Metal2 ( 1111680 1281000 ) Via2_YX
      NEW Metal2 ( 1115520 1268820 ) Via2_YX
      NEW Metal2 ( 1114560 1268820 ) Via2_YX
      NEW Metal2 ( 1115520 1266720 ) Via2_YX
      NEW Metal2 ( 1114560 1266720 ) Via2_YX
      NEW Metal2 ( 1115520 1243200 ) Via2_YX
      NEW Metal2 ( 1104960 1243200 ) Via2_YX
      NEW Metal2 ( 1104960 1234800 ) Via2_YX
      NEW Metal2 ( 1103040 1234800 ) Via2_YX
      NEW Metal2 ( 1103040 1207920 ) Via2_YX
      NEW Metal2 ( 1102080 1207920 ) Via2_YX
      NEW Metal2 ( 1143360 1175580 ) Via2_YX
      NEW Metal2 ( 1102080 1175580 ) Via2_YX
      NEW Metal2 ( 1152960 1172220 ) Via2_YX
      NEW Metal2 ( 1143360 1172220 ) Via2_YX
      NEW Metal2 ( 1155840 1161720 ) Via2_YX
      NEW Metal2 ( 1152960 1161720 ) Via2_YX
      NEW Metal2 ( 1165440 1152060 ) Via2_YX
      NEW Metal2 ( 1155840 1152060 ) Via2_YX
      NEW Metal2 ( 1165440 1144500 ) Via2_YX
      NEW Metal2 ( 1163520 1144080 ) Via2_YX
      NEW Metal2 ( 1163520 1141560 ) Via2_YX
      NEW Metal2 ( 1158240 1141560 ) Via2_YX
      NEW Metal2 ( 1158240 1136100 ) Via2_YX
      NEW Metal2 TAPER ( 1152000 1136100 ) Via2_YX
      NEW Metal1 TAPER ( 947520 1850100 ) Via1_XY
      NEW Metal1 TAPER ( 1152000 1136100 ) Via1_XY ;
    - clknet_2_0__f__00462_ ( clkbuf_2_0__f__00462_ X ) ( clkbuf_leaf_3__00462_ A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 1147200 1071420 ) ( 1149600 * )
      NEW Metal3 ( 1119360 1042020 ) ( 1149600 * )
      NEW Metal3 ( 1074720 1038660 ) ( 1119360 * )
      NEW Metal3 ( 960480 1035720 ) ( 1007040 * )
      NEW Metal3 ( 906240 1035720 ) ( 925440 * )
      NEW Metal3 ( 1007040 1034880 ) ( 1039200 * )
      NEW Metal3 ( 925440 1034460 ) ( 960480 * )
      NEW Metal3 ( 1039200 1033620 ) ( 1074720 * )
      NEW Metal2 ( 1149600 1042020 ) ( * 1071420 )
      NEW Metal2 TAPER ( 1147200 1073400 ) ( * 1075620 )
      NEW Metal2 ( 1147200 1071420 ) ( * 1073400 )
      NEW Metal2 ( 1119360 1038660 ) ( * 1042020 )
      NEW Metal2 ( 1074720 1033620 ) ( * 1038660 )
      NEW Metal2 ( 1039200 1033620 ) ( * 1034880 )
      NEW Metal2 ( 1007040 1034880 ) ( * 1035720 )
      NEW Metal2 ( 960480 1034460 ) ( * 1035720 )
      NEW Metal2 ( 925440 1034460 ) ( * 1035720 )
      NEW Metal2 ( 906240 1034580 ) ( * 1035720 )
      NEW Metal2 TAPER ( 906240 1033620 ) ( * 1034580 )
      NEW Metal2 ( 1149600 1071420 ) Via2_YX
      NEW Metal2 ( 1147200 1071420 ) Via2_YX
      NEW Metal2 ( 1149600 1042020 ) Via2_YX
      NEW Metal2 ( 1119360 1042020 ) Via2_YX
      NEW Metal2 ( 1119360 1038660 ) Via2_YX
      NEW Metal2 ( 1074720 1038660 ) Via2_YX
      NEW Metal2 ( 1007040 1035720 ) Via2_YX
      NEW Metal2 ( 960480 1035720 ) Via2_YX
      NEW Metal2 ( 925440 1035720 ) Via2_YX
      NEW Metal2 ( 906240 1035720 ) Via2_YX
      NEW Metal2 ( 1039200 1034880 ) Via2_YX
      NEW Metal2 ( 1007040 1034880 ) Via2_YX
      NEW Metal2 ( 960480 1034460 ) Via2_YX
      NEW Metal2 ( 925440 1034460 ) Via2_YX
      NEW Metal2 ( 1074720 1033620 ) Via2_YX
      NEW Metal2 ( 1039200 1033620 ) Via2_YX
      NEW Metal1 TAPER ( 1147200 1075620 ) Via1_XY
      NEW Metal1 TAPER ( 906240 1033620 ) Via1_XY ;
    - clknet_leaf_0__00462_ ( clkbuf_leaf_0__00462_ X ) ( clkbuf_leaf_1__00462_ A ) ( u_core.u_gate_detector.u_icg CLK ) ( clkbuf_2_0__f__00462_ A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 TAPER ( 1155360 1075620 ) RECT ( -100 45 100 565 ) 
      NEW Metal2 TAPER ( 1124640 1128540 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 1157640 1137360 ) ( 1165920 * )
      NEW Metal3 TAPER ( 1156800 1137360 ) ( 1157640 * )
      NEW Metal3 TAPER ( 1155360 1137360 ) ( 1156800 * )
      NEW Metal3 TAPER ( 1152555 1137360 ) ( 1155360 * )
      NEW Metal3 ( 1149120 1137360 ) ( 1152555 * )
      NEW Metal3 ( 1124880 1128540 ) ( 1149120 * )
      NEW Metal3 TAPER ( 1124640 1128540 ) ( 1124880 * )
      NEW Metal3 ( 1155360 1103760 ) ( 1158720 * )
      NEW Metal3 ( 1155600 1075620 ) ( 1158720 * )
      NEW Metal3 TAPER ( 1155360 1075620 ) ( 1155600 * )
      NEW Metal2 TAPER ( 1165920 1142280 ) ( * 1143560 )
      NEW Metal2 ( 1165920 1137360 ) ( * 1142280 )
      NEW Metal2 ( 1158720 1075620 ) ( * 1103760 )
      NEW Metal2 TAPER ( 1156800 1136100 ) ( * 1137360 )
      NEW Metal2 TAPER ( 1155360 1133880 ) ( * 1137360 )
      NEW Metal2 ( 1155360 1103760 ) ( * 1133880 )
      NEW Metal2 ( 1149120 1128540 ) ( * 1137360 )
      NEW Metal2 ( 1165920 1137360 ) Via2_YX
      NEW Metal2 TAPER ( 1156800 1137360 ) Via2_YX
      NEW Metal2 TAPER ( 1155360 1137360 ) Via2_YX
      NEW Metal2 ( 1149120 1137360 ) Via2_YX
      NEW Metal2 ( 1149120 1128540 ) Via2_YX
      NEW Metal2 TAPER ( 1124640 1128540 ) Via2_YX
      NEW Metal2 ( 1158720 1103760 ) Via2_YX
      NEW Metal2 ( 1155360 1103760 ) Via2_YX
      NEW Metal2 ( 1158720 1075620 ) Via2_YX
      NEW Metal2 TAPER ( 1155360 1075620 ) Via2_YX
      NEW Metal1 TAPER ( 1165920 1143560 ) Via1_YY
      NEW Metal1 TAPER ( 1156800 1136100 ) Via1_XY
      NEW Metal1 TAPER ( 1124640 1128540 ) Via1_XY
      NEW Metal1 TAPER ( 1155360 1075620 ) Via1_XY ;
    - clknet_leaf_1__00462_ ( clkbuf_leaf_1__00462_ X ) ( clkbuf_leaf_2__00462_ A ) ( u_core.u_gate_equalizer.u_icg CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 TAPER ( 1085760 1109220 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 TAPER ( 1144920 1142400 ) ( 1146720 * )
      NEW Metal3 ( 1143360 1142400 ) ( 1144920 * )
      NEW Metal3 ( 1123680 1133160 ) ( 1143360 * )
      NEW Metal3 TAPER ( 1121400 1127280 ) ( 1123680 * )
      NEW Metal3 ( 1100640 1127280 ) ( 1121400 * )
      NEW Metal3 ( 1086000 1109220 ) ( 1100640 * )
      NEW Metal3 TAPER ( 1085760 1109220 ) ( 1086000 * )
      NEW Metal2 TAPER ( 1146720 1142400 ) ( * 1143560 )
      NEW Metal2 ( 1143360 1133160 ) ( * 1142400 )
      NEW Metal2 ( 1123680 1130340 ) ( * 1133160 )
      NEW Metal2 TAPER ( 1123680 1129380 ) ( * 1130340 )
      NEW Metal2 TAPER ( 1123680 1127280 ) ( * 1129380 )
      NEW Metal2 ( 1100640 1109220 ) ( * 1127280 )
      NEW Metal2 TAPER ( 1146240 1143560 ) ( 1146720 * )
      NEW Metal2 TAPER ( 1146720 1142400 ) Via2_YX
      NEW Metal2 ( 1143360 1142400 ) Via2_YX
      NEW Metal2 ( 1143360 1133160 ) Via2_YX
      NEW Metal2 ( 1123680 1133160 ) Via2_YX
      NEW Metal2 TAPER ( 1123680 1127280 ) Via2_YX
      NEW Metal2 ( 1100640 1127280 ) Via2_YX
      NEW Metal2 ( 1100640 1109220 ) Via2_YX
      NEW Metal2 TAPER ( 1085760 1109220 ) Via2_YX
      NEW Metal1 TAPER ( 1146240 1143560 ) Via1_YY
      NEW Metal1 TAPER ( 1123680 1129380 ) Via1_YY
      NEW Metal1 TAPER ( 1085760 1109220 ) Via1_XY ;
    - clknet_leaf_2__00462_ ( clkbuf_leaf_2__00462_ X ) ( clkbuf_3_0_0__00462_ A ) ( clkbuf_leaf_4__00462_ A ) ( u_core.u_gate_capture.u_icg CLK ) ( clkbuf_leaf_5__00462_ A ) ( clkbuf_3_1_0__00462_ A ) ( clkbuf_3_2_0__00462_ A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 TAPER ( 840960 780780 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 1255680 1640940 ) ( * 1641360 )
      NEW Metal3 ( 1195680 1640940 ) ( * 1641360 )
      NEW Metal3 ( 1157280 1140300 ) ( * 1140720 )
      NEW Metal3 ( 1141440 1140300 ) ( * 1140720 )
      NEW Metal3 ( 1006560 980280 ) ( * 980700 )
      NEW Metal3 ( 849120 788760 ) ( * 789180 )
      NEW Metal3 ( 1255680 1641360 ) ( 1274880 * )
      NEW Metal3 ( 1178880 1641360 ) ( 1195680 * )
      NEW Metal3 ( 1056000 1641360 ) ( 1100640 * )
      NEW Metal3 ( 1195680 1640940 ) ( 1255680 * )
      NEW Metal3 ( 1100640 1639260 ) ( 1178880 * )
      NEW Metal3 ( 1056000 1508640 ) ( 1059840 * )
      NEW Metal3 ( 1059840 1503180 ) ( 1069440 * )
      NEW Metal3 ( 1061280 1496040 ) ( 1069440 * )
      NEW Metal3 ( 1061280 1482600 ) ( 1155840 * )
      NEW Metal3 ( 1155840 1377600 ) ( 1164000 * )
      NEW Metal3 ( 1163040 1352820 ) ( 1164000 * )
      NEW Metal3 ( 1163040 1330560 ) ( 1170240 * )
      NEW Metal3 ( 1170240 1288560 ) ( 1178400 * )
      NEW Metal3 ( 1176000 1265880 ) ( 1178400 * )
      NEW Metal3 ( 1176000 1259160 ) ( 1177440 * )
      NEW Metal3 ( 1177440 1233540 ) ( 1179840 * )
      NEW Metal3 ( 1176960 1195320 ) ( 1179840 * )
      NEW Metal3 ( 1278720 1158780 ) ( 1314240 * )
      NEW Metal3 ( 1347840 1157100 ) ( 1370880 * )
      NEW Metal3 ( 1314240 1155840 ) ( 1347840 * )
      NEW Metal3 ( 1253760 1153320 ) ( 1278720 * )
      NEW Metal3 ( 1171680 1150380 ) ( 1177440 * )
      NEW Metal3 ( 1177440 1148280 ) ( 1253760 * )
      NEW Metal3 ( 1141440 1140720 ) ( 1157280 * )
      NEW Metal3 ( 1157280 1140300 ) ( 1177440 * )
      NEW Metal3 ( 1122720 1140300 ) ( 1141440 * )
      NEW Metal3 ( 1107240 1138620 ) ( 1122720 * )
      NEW Metal3 TAPER ( 1105920 1138620 ) ( 1107240 * )
      NEW Metal3 TAPER ( 1104600 1138620 ) ( 1105920 * )
      NEW Metal3 ( 1092480 1138620 ) ( 1104600 * )
      NEW Metal3 ( 1087680 1129800 ) ( 1092480 * )
      NEW Metal3 ( 1077600 1114680 ) ( 1087680 * )
      NEW Metal3 ( 1066560 1103760 ) ( 1077600 * )
      NEW Metal3 ( 1056000 1079820 ) ( 1066560 * )
      NEW Metal3 ( 1055040 1057140 ) ( 1056000 * )
      NEW Metal3 ( 1055040 1053780 ) ( 1056960 * )
      NEW Metal3 ( 1009440 1038660 ) ( 1056960 * )
      NEW Metal3 ( 1004160 1023540 ) ( 1009440 * )
      NEW Metal3 ( 1004160 1002120 ) ( 1007520 * )
      NEW Metal3 ( 1006560 982380 ) ( 1007520 * )
      NEW Metal3 ( 1005600 980280 ) ( 1006560 * )
      NEW Metal3 ( 1005600 959700 ) ( 1012320 * )
      NEW Metal3 ( 1009920 958020 ) ( 1012320 * )
      NEW Metal3 ( 1006560 928200 ) ( 1009920 * )
      NEW Metal3 ( 1004160 910140 ) ( 1006560 * )
      NEW Metal3 ( 1002720 875700 ) ( 1004160 * )
      NEW Metal3 ( 999360 862680 ) ( 1002720 * )
      NEW Metal3 ( 999360 849660 ) ( 1002240 * )
      NEW Metal3 ( 1002240 830340 ) ( 1004160 * )
      NEW Metal3 ( 651360 807660 ) ( 654240 * )
      NEW Metal3 ( 933120 805980 ) ( 1004160 * )
      NEW Metal3 ( 654240 802200 ) ( 849120 * )
      NEW Metal3 ( 852480 800100 ) ( 933120 * )
      NEW Metal3 ( 849120 800100 ) ( 852480 * )
      NEW Metal3 ( 849120 797580 ) ( 852480 * )
      NEW Metal3 ( 841920 788760 ) ( 849120 * )
      NEW Metal3 ( 841920 784980 ) ( 844320 * )
      NEW Metal3 ( 841200 780780 ) ( 844320 * )
      NEW Metal3 TAPER ( 840960 780780 ) ( 841200 * )
      NEW Metal2 TAPER ( 1370880 1161180 ) ( * 1162140 )
      NEW Metal2 ( 1370880 1157100 ) ( * 1161180 )
      NEW Metal2 ( 1347840 1155840 ) ( * 1157100 )
      NEW Metal2 ( 1314240 1155840 ) ( * 1158780 )
      NEW Metal2 ( 1278720 1153320 ) ( * 1158780 )
      NEW Metal2 TAPER ( 1274880 1652580 ) ( * 1653540 )
      NEW Metal2 ( 1274880 1641360 ) ( * 1652580 )
      NEW Metal2 ( 1253760 1148280 ) ( * 1153320 )
      NEW Metal2 ( 1179840 1195320 ) ( * 1233540 )
      NEW Metal2 ( 1178880 1639260 ) ( * 1641360 )
      NEW Metal2 ( 1178400 1265880 ) ( * 1288560 )
      NEW Metal2 ( 1177440 1233540 ) ( * 1259160 )
      NEW Metal2 ( 1177440 1150380 ) ( * 1173060 )
      NEW Metal2 ( 1177440 1148280 ) ( * 1150380 )
      NEW Metal2 ( 1177440 1140300 ) ( * 1148280 )
      NEW Metal2 ( 1176960 1173060 ) ( * 1195320 )
      NEW Metal2 ( 1176000 1259160 ) ( * 1265880 )
      NEW Metal2 TAPER ( 1171680 1150380 ) ( * 1151220 )
      NEW Metal2 ( 1170240 1288560 ) ( * 1330560 )
      NEW Metal2 ( 1164000 1352820 ) ( * 1377600 )
      NEW Metal2 ( 1163040 1330560 ) ( * 1352820 )
      NEW Metal2 ( 1155840 1377600 ) ( * 1482600 )
      NEW Metal2 ( 1122720 1138620 ) ( * 1140300 )
      NEW Metal2 TAPER ( 1105920 1138620 ) ( * 1139560 )
      NEW Metal2 ( 1100640 1639260 ) ( * 1641360 )
      NEW Metal2 ( 1092480 1129800 ) ( * 1138620 )
      NEW Metal2 ( 1087680 1114680 ) ( * 1129800 )
      NEW Metal2 ( 1077600 1111440 ) ( * 1114680 )
      NEW Metal2 TAPER ( 1077600 1109220 ) ( * 1111440 )
      NEW Metal2 TAPER ( 1077600 1107420 ) ( * 1109220 )
      NEW Metal2 ( 1077600 1103760 ) ( * 1107420 )
      NEW Metal2 ( 1069440 1496040 ) ( * 1503180 )
      NEW Metal2 ( 1066560 1079820 ) ( * 1103760 )
      NEW Metal2 ( 1061280 1482600 ) ( * 1496040 )
      NEW Metal2 ( 1059840 1503180 ) ( * 1508640 )
      NEW Metal2 ( 1056960 1038660 ) ( * 1053780 )
      NEW Metal2 ( 1056000 1508640 ) ( * 1641360 )
      NEW Metal2 ( 1056000 1057140 ) ( * 1079820 )
      NEW Metal2 ( 1055040 1053780 ) ( * 1057140 )
      NEW Metal2 ( 1012320 958020 ) ( * 959700 )
      NEW Metal2 ( 1009920 928200 ) ( * 958020 )
      NEW Metal2 ( 1009440 1023540 ) ( * 1038660 )
      NEW Metal2 ( 1007520 982380 ) ( * 1002120 )
      NEW Metal2 ( 1006560 980700 ) ( * 982380 )
      NEW Metal2 ( 1006560 910140 ) ( * 928200 )
      NEW Metal2 ( 1005600 959700 ) ( * 980280 )
      NEW Metal2 ( 1004160 1002120 ) ( * 1023540 )
      NEW Metal2 ( 1004160 875700 ) ( * 910140 )
      NEW Metal2 ( 1004160 805980 ) ( * 830340 )
      NEW Metal2 ( 1002720 862680 ) ( * 875700 )
      NEW Metal2 ( 1002240 830340 ) ( * 849660 )
      NEW Metal2 ( 999360 849660 ) ( * 862680 )
      NEW Metal2 ( 933120 800100 ) ( * 805980 )
      NEW Metal2 ( 852480 797580 ) ( * 800100 )
      NEW Metal2 ( 849120 800100 ) ( * 802200 )
      NEW Metal2 ( 849120 789180 ) ( * 797580 )
      NEW Metal2 ( 844320 780780 ) ( * 784980 )
      NEW Metal2 ( 841920 784980 ) ( * 788760 )
      NEW Metal2 ( 654240 802200 ) ( * 807660 )
      NEW Metal2 TAPER ( 651360 810060 ) ( * 811020 )
      NEW Metal2 ( 651360 807660 ) ( * 810060 )
      NEW Metal2 ( 1176960 1173060 ) ( 1177440 * )
      NEW Metal2 ( 1274880 1641360 ) Via2_YX
      NEW Metal2 ( 1178880 1641360 ) Via2_YX
      NEW Metal2 ( 1100640 1641360 ) Via2_YX
      NEW Metal2 ( 1056000 1641360 ) Via2_YX
      NEW Metal2 ( 1178880 1639260 ) Via2_YX
      NEW Metal2 ( 1100640 1639260 ) Via2_YX
      NEW Metal2 ( 1059840 1508640 ) Via2_YX
      NEW Metal2 ( 1056000 1508640 ) Via2_YX
      NEW Metal2 ( 1069440 1503180 ) Via2_YX
      NEW Metal2 ( 1059840 1503180 ) Via2_YX
      NEW Metal2 ( 1069440 1496040 ) Via2_YX
      NEW Metal2 ( 1061280 1496040 ) Via2_YX
      NEW Metal2 ( 1155840 1482600 ) Via2_YX
      NEW Metal2 ( 1061280 1482600 ) Via2_YX
      NEW Metal2 ( 1164000 1377600 ) Via2_YX
      NEW Metal2 ( 1155840 1377600 ) Via2_YX
      NEW Metal2 ( 1164000 1352820 ) Via2_YX
      NEW Metal2 ( 1163040 1352820 ) Via2_YX
      NEW Metal2 ( 1170240 1330560 ) Via2_YX
      NEW Metal2 ( 1163040 1330560 ) Via2_YX
      NEW Metal2 ( 1178400 1288560 ) Via2_YX
      NEW Metal2 ( 1170240 1288560 ) Via2_YX
      NEW Metal2 ( 1178400 1265880 ) Via2_YX
      NEW Metal2 ( 1176000 1265880 ) Via2_YX
      NEW Metal2 ( 1177440 1259160 ) Via2_YX
      NEW Metal2 ( 1176000 1259160 ) Via2_YX
      NEW Metal2 ( 1179840 1233540 ) Via2_YX
      NEW Metal2 ( 1177440 1233540 ) Via2_YX
      NEW Metal2 ( 1179840 1195320 ) Via2_YX
      NEW Metal2 ( 1176960 1195320 ) Via2_YX
      NEW Metal2 ( 1314240 1158780 ) Via2_YX
      NEW Metal2 ( 1278720 1158780 ) Via2_YX
      NEW Metal2 ( 1370880 1157100 ) Via2_YX
      NEW Metal2 ( 1347840 1157100 ) Via2_YX
      NEW Metal2 ( 1347840 1155840 ) Via2_YX
      NEW Metal2 ( 1314240 1155840 ) Via2_YX
      NEW Metal2 ( 1278720 1153320 ) Via2_YX
      NEW Metal2 ( 1253760 1153320 ) Via2_YX
      NEW Metal2 ( 1177440 1150380 ) Via2_YX
      NEW Metal2 ( 1171680 1150380 ) Via2_YX
      NEW Metal2 ( 1253760 1148280 ) Via2_YX
      NEW Metal2 ( 1177440 1148280 ) Via2_YX
      NEW Metal2 ( 1177440 1140300 ) Via2_YX
      NEW Metal2 ( 1122720 1140300 ) Via2_YX
      NEW Metal2 ( 1122720 1138620 ) Via2_YX
      NEW Metal2 TAPER ( 1105920 1138620 ) Via2_YX
      NEW Metal2 ( 1092480 1138620 ) Via2_YX
      NEW Metal2 ( 1092480 1129800 ) Via2_YX
      NEW Metal2 ( 1087680 1129800 ) Via2_YX
      NEW Metal2 ( 1087680 1114680 ) Via2_YX
      NEW Metal2 ( 1077600 1114680 ) Via2_YX
      NEW Metal2 ( 1077600 1103760 ) Via2_YX
      NEW Metal2 ( 1066560 1103760 ) Via2_YX
      NEW Metal2 ( 1066560 1079820 ) Via2_YX
      NEW Metal2 ( 1056000 1079820 ) Via2_YX
      NEW Metal2 ( 1056000 1057140 ) Via2_YX
      NEW Metal2 ( 1055040 1057140 ) Via2_YX
      NEW Metal2 ( 1056960 1053780 ) Via2_YX
      NEW Metal2 ( 1055040 1053780 ) Via2_YX
      NEW Metal2 ( 1056960 1038660 ) Via2_YX
      NEW Metal2 ( 1009440 1038660 ) Via2_YX
      NEW Metal2 ( 1009440 1023540 ) Via2_YX
      NEW Metal2 ( 1004160 1023540 ) Via2_YX
      NEW Metal2 ( 1007520 1002120 ) Via2_YX
      NEW Metal2 ( 1004160 1002120 ) Via2_YX
      NEW Metal2 ( 1007520 982380 ) Via2_YX
      NEW Metal2 ( 1006560 982380 ) Via2_YX
      NEW Metal2 ( 1006560 980700 ) Via2_YX
      NEW Metal2 ( 1005600 980280 ) Via2_YX
      NEW Metal2 ( 1012320 959700 ) Via2_YX
      NEW Metal2 ( 1005600 959700 ) Via2_YX
      NEW Metal2 ( 1012320 958020 ) Via2_YX
      NEW Metal2 ( 1009920 958020 ) Via2_YX
      NEW Metal2 ( 1009920 928200 ) Via2_YX
      NEW Metal2 ( 1006560 928200 ) Via2_YX
      NEW Metal2 ( 1006560 910140 ) Via2_YX
      NEW Metal2 ( 1004160 910140 ) Via2_YX
      NEW Metal2 ( 1004160 875700 ) Via2_YX
      NEW Metal2 ( 1002720 875700 ) Via2_YX
      NEW Metal2 ( 1002720 862680 ) Via2_YX
      NEW Metal2 ( 999360 862680 ) Via2_YX
      NEW Metal2 ( 1002240 849660 ) Via2_YX
      NEW Metal2 ( 999360 849660 ) Via2_YX
      NEW Metal2 ( 1004160 830340 ) Via2_YX
      NEW Metal2 ( 1002240 830340 ) Via2_YX
      NEW Metal2 ( 654240 807660 ) Via2_YX
      NEW Metal2 ( 651360 807660 ) Via2_YX
      NEW Metal2 ( 1004160 805980 ) Via2_YX
      NEW Metal2 ( 933120 805980 ) Via2_YX
      NEW Metal2 ( 849120 802200 ) Via2_YX
      NEW Metal2 ( 654240 802200 ) Via2_YX
      NEW Metal2 ( 933120 800100 ) Via2_YX
      NEW Metal2 ( 852480 800100 ) Via2_YX
      NEW Metal2 ( 849120 800100 ) Via2_YX
      NEW Metal2 ( 852480 797580 ) Via2_YX
      NEW Metal2 ( 849120 797580 ) Via2_YX
      NEW Metal2 ( 849120 789180 ) Via2_YX
      NEW Metal2 ( 841920 788760 ) Via2_YX
      NEW Metal2 ( 844320 784980 ) Via2_YX
      NEW Metal2 ( 841920 784980 ) Via2_YX
      NEW Metal2 ( 844320 780780 ) Via2_YX
      NEW Metal2 TAPER ( 840960 780780 ) Via2_YX
      NEW Metal1 TAPER ( 1274880 1653540 ) Via1_XY
      NEW Metal1 TAPER ( 1370880 1162140 ) Via1_XY
      NEW Metal1 TAPER ( 1171680 1151220 ) Via1_XY
      NEW Metal1 TAPER ( 1105920 1139560 ) Via1_YY
      NEW Metal1 TAPER ( 1077600 1109220 ) Via1_XY
      NEW Metal1 TAPER ( 651360 811020 ) Via1_XY
      NEW Metal1 TAPER ( 840960 780780 ) Via1_XY ;
    - clknet_leaf_3__00462_ ( clkbuf_leaf_3__00462_ X ) ( u_core.u_mux_adc_clk.u_mux A1 ) ( u_core.u_gate_timing.u_icg CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 TAPER ( 655190 819000 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 885120 1031520 ) ( * 1031940 )
      NEW Metal3 ( 1104960 1144920 ) ( 1125120 * )
      NEW Metal3 ( 1103040 1134000 ) ( 1104960 * )
      NEW Metal3 ( 1102080 1119300 ) ( 1103040 * )
      NEW Metal3 ( 1102080 1107540 ) ( 1105440 * )
      NEW Metal3 ( 1068000 1072680 ) ( 1105440 * )
      NEW Metal3 ( 1012800 1062180 ) ( 1068000 * )
      NEW Metal3 ( 976800 1058820 ) ( 1012800 * )
      NEW Metal3 ( 897600 1036980 ) ( 976800 * )
      NEW Metal3 ( 885120 1031940 ) ( 897600 * )
      NEW Metal3 ( 866880 1031520 ) ( 885120 * )
      NEW Metal3 ( 850080 1027740 ) ( 866880 * )
      NEW Metal3 ( 781440 1022700 ) ( 850080 * )
      NEW Metal3 ( 764640 996660 ) ( 781440 * )
      NEW Metal3 ( 764640 989100 ) ( 771360 * )
      NEW Metal3 ( 771360 981540 ) ( 778560 * )
      NEW Metal3 ( 761760 972300 ) ( 778560 * )
      NEW Metal3 ( 758880 968100 ) ( 761760 * )
      NEW Metal3 ( 758880 959700 ) ( 763200 * )
      NEW Metal3 ( 762720 938700 ) ( 766080 * )
      NEW Metal3 ( 763200 930720 ) ( 766080 * )
      NEW Metal3 ( 756480 917700 ) ( 763200 * )
      NEW Metal3 ( 753120 914340 ) ( 756480 * )
      NEW Metal3 ( 753120 904260 ) ( 764640 * )
      NEW Metal3 ( 764640 895860 ) ( 766080 * )
      NEW Metal3 ( 763200 889560 ) ( 766080 * )
      NEW Metal3 ( 742560 868980 ) ( 763200 * )
      NEW Metal3 ( 720000 854280 ) ( 725280 * )
      NEW Metal3 ( 725280 853440 ) ( 742560 * )
      NEW Metal3 ( 705120 845460 ) ( 720480 * )
      NEW Metal3 ( 702240 835800 ) ( 705120 * )
      NEW Metal3 ( 658560 821100 ) ( 702240 * )
      NEW Metal3 ( 656040 819000 ) ( 658560 * )
      NEW Metal3 TAPER ( 655190 819000 ) ( 656040 * )
      NEW Metal2 ( 1125120 1144620 ) ( * 1144920 )
      NEW Metal2 TAPER ( 1125120 1143660 ) ( * 1144620 )
      NEW Metal2 ( 1105440 1072680 ) ( * 1107540 )
      NEW Metal2 ( 1104960 1134000 ) ( * 1144920 )
      NEW Metal2 ( 1103040 1119300 ) ( * 1134000 )
      NEW Metal2 ( 1102080 1107540 ) ( * 1119300 )
      NEW Metal2 ( 1068000 1062180 ) ( * 1072680 )
      NEW Metal2 ( 1012800 1058820 ) ( * 1062180 )
      NEW Metal2 ( 976800 1036980 ) ( * 1058820 )
      NEW Metal2 ( 897600 1035840 ) ( * 1036980 )
      NEW Metal2 TAPER ( 897600 1033620 ) ( * 1035840 )
      NEW Metal2 TAPER ( 897600 1031940 ) ( * 1033620 )
      NEW Metal2 ( 866880 1027740 ) ( * 1031520 )
      NEW Metal2 ( 850080 1022700 ) ( * 1027740 )
      NEW Metal2 ( 781440 996660 ) ( * 1022700 )
      NEW Metal2 ( 778560 972300 ) ( * 981540 )
      NEW Metal2 ( 771360 981540 ) ( * 989100 )
      NEW Metal2 ( 766080 930720 ) ( * 938700 )
      NEW Metal2 ( 766080 889560 ) ( * 895860 )
      NEW Metal2 ( 764640 989100 ) ( * 996660 )
      NEW Metal2 ( 764640 895860 ) ( * 904260 )
      NEW Metal2 ( 763200 947520 ) ( * 959700 )
      NEW Metal2 ( 763200 917700 ) ( * 930720 )
      NEW Metal2 ( 763200 868980 ) ( * 889560 )
      NEW Metal2 ( 762720 938700 ) ( * 947520 )
      NEW Metal2 ( 761760 968100 ) ( * 972300 )
      NEW Metal2 ( 758880 959700 ) ( * 968100 )
      NEW Metal2 ( 756480 914340 ) ( * 917700 )
      NEW Metal2 ( 753120 904260 ) ( * 914340 )
      NEW Metal2 ( 742560 853440 ) ( * 868980 )
      NEW Metal2 ( 725280 853440 ) ( * 854280 )
      NEW Metal2 ( 720480 845460 ) ( * 850080 )
      NEW Metal2 ( 720000 850080 ) ( * 854280 )
      NEW Metal2 ( 705120 835800 ) ( * 845460 )
      NEW Metal2 ( 702240 821100 ) ( * 835800 )
      NEW Metal2 ( 658560 819000 ) ( * 821100 )
      NEW Metal2 TAPER ( 1125120 1143660 ) ( 1125570 * )
      NEW Metal2 ( 762720 947520 ) ( 763200 * )
      NEW Metal2 ( 720000 850080 ) ( 720480 * )
      NEW Metal2 ( 1125120 1144920 ) Via2_YX
      NEW Metal2 ( 1104960 1144920 ) Via2_YX
      NEW Metal2 ( 1104960 1134000 ) Via2_YX
      NEW Metal2 ( 1103040 1134000 ) Via2_YX
      NEW Metal2 ( 1103040 1119300 ) Via2_YX
      NEW Metal2 ( 1102080 1119300 ) Via2_YX
      NEW Metal2 ( 1105440 1107540 ) Via2_YX
      NEW Metal2 ( 1102080 1107540 ) Via2_YX
      NEW Metal2 ( 1105440 1072680 ) Via2_YX
      NEW Metal2 ( 1068000 1072680 ) Via2_YX
      NEW Metal2 ( 1068000 1062180 ) Via2_YX
      NEW Metal2 ( 1012800 1062180 ) Via2_YX
      NEW Metal2 ( 1012800 1058820 ) Via2_YX
      NEW Metal2 ( 976800 1058820 ) Via2_YX
      NEW Metal2 ( 976800 1036980 ) Via2_YX
      NEW Metal2 ( 897600 1036980 ) Via2_YX
      NEW Metal2 ( 897600 1031940 ) Via2_YX
      NEW Metal2 ( 866880 1031520 ) Via2_YX
      NEW Metal2 ( 866880 1027740 ) Via2_YX
      NEW Metal2 ( 850080 1027740 ) Via2_YX
      NEW Metal2 ( 850080 1022700 ) Via2_YX
      NEW Metal2 ( 781440 1022700 ) Via2_YX
      NEW Metal2 ( 781440 996660 ) Via2_YX
      NEW Metal2 ( 764640 996660 ) Via2_YX
      NEW Metal2 ( 771360 989100 ) Via2_YX
      NEW Metal2 ( 764640 989100 ) Via2_YX
      NEW Metal2 ( 778560 981540 ) Via2_YX
      NEW Metal2 ( 771360 981540 ) Via2_YX
      NEW Metal2 ( 778560 972300 ) Via2_YX
      NEW Metal2 ( 761760 972300 ) Via2_YX
      NEW Metal2 ( 761760 968100 ) Via2_YX
      NEW Metal2 ( 758880 968100 ) Via2_YX
      NEW Metal2 ( 763200 959700 ) Via2_YX
      NEW Metal2 ( 758880 959700 ) Via2_YX
      NEW Metal2 ( 766080 938700 ) Via2_YX
      NEW Metal2 ( 762720 938700 ) Via2_YX
      NEW Metal2 ( 766080 930720 ) Via2_YX
      NEW Metal2 ( 763200 930720 ) Via2_YX
      NEW Metal2 ( 763200 917700 ) Via2_YX
      NEW Metal2 ( 756480 917700 ) Via2_YX
      NEW Metal2 ( 756480 914340 ) Via2_YX
      NEW Metal2 ( 753120 914340 ) Via2_YX
      NEW Metal2 ( 764640 904260 ) Via2_YX
      NEW Metal2 ( 753120 904260 ) Via2_YX
      NEW Metal2 ( 766080 895860 ) Via2_YX
      NEW Metal2 ( 764640 895860 ) Via2_YX
      NEW Metal2 ( 766080 889560 ) Via2_YX
      NEW Metal2 ( 763200 889560 ) Via2_YX
      NEW Metal2 ( 763200 868980 ) Via2_YX
      NEW Metal2 ( 742560 868980 ) Via2_YX
      NEW Metal2 ( 725280 854280 ) Via2_YX
      NEW Metal2 ( 720000 854280 ) Via2_YX
      NEW Metal2 ( 742560 853440 ) Via2_YX
      NEW Metal2 ( 725280 853440 ) Via2_YX
      NEW Metal2 ( 720480 845460 ) Via2_YX
      NEW Metal2 ( 705120 845460 ) Via2_YX
      NEW Metal2 ( 705120 835800 ) Via2_YX
      NEW Metal2 ( 702240 835800 ) Via2_YX
      NEW Metal2 ( 702240 821100 ) Via2_YX
      NEW Metal2 ( 658560 821100 ) Via2_YX
      NEW Metal2 ( 658560 819000 ) Via2_YX
      NEW Metal2 TAPER ( 655190 819000 ) Via2_YX
      NEW Metal1 TAPER ( 1125570 1143660 ) Via1_XY
      NEW Metal1 TAPER ( 897600 1033620 ) Via1_XY
      NEW Metal1 TAPER ( 655190 819000 ) Via1_XY ;
    - clknet_leaf_5__00462_ ( clkbuf_leaf_5__00462_ X ) ( u_core.u_gate_bist.u_icg CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 TAPER ( 1185570 1143660 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 TAPER ( 1184280 1143660 ) ( 1185570 * )
      NEW Metal3 ( 1170720 1143660 ) ( 1184280 * )
      NEW Metal2 TAPER ( 1170720 1149000 ) ( * 1149960 )
      NEW Metal2 ( 1170720 1143660 ) ( * 1149000 )
      NEW Metal2 TAPER ( 1185570 1143660 ) Via2_YX
      NEW Metal2 ( 1170720 1143660 ) Via2_YX
      NEW Metal1 TAPER ( 1170720 1149960 ) Via1_YY
      NEW Metal1 TAPER ( 1185570 1143660 ) Via1_XY ;
END NETS

END DESIGN
