# Frozen table of the release 1.1 ECO, written by eco/eco_final.tcl; do not edit
[frozen]
start = "$release/blesbok_itr.def"
keep = ["ports", "pin_order", "pins", "outline", "placement"]
layers = ["M8", "M9"]
except = [
    # output ports: AHB read data with the new registers
    "_048938_",
    "_048945_",
    "_048950_",
    "_048954_",
    "_048956_",
    "_048958_",
    "_048959_",
    "_048960_",
    "_048962_",
    "_048964_",
    "_048967_",
    "_048968_",
    "_048973_",
    "_048975_",
    "_048976_",
    "_048978_",
    "_048979_",
    "_048982_",
    "_048988_",
    "_048989_",
    "_048994_",
    "_048997_",
    "_049000_",
    "_049001_",
    "_049005_",
    "_049006_",
    "_049007_",
    "_049008_",
    "_049009_",
    "_049010_",
    "_049011_",
    "_049012_",
    "_049013_",
    "_049014_",
    "_049015_",
    "_049016_",
    "_049017_",
    "_049018_",
    "_049019_",
    "_049020_",
    "_049021_",
    "_049022_",
    "_049023_",
    "_049024_",
    "_049025_",
    "_049026_",
    "_049028_",
    "_049029_",
    "_049030_",
    "_049031_",
    "_049033_",
    "_049035_",
    "_049036_",
    "_049037_",
    "_049038_",
    "_049039_",
    "_049040_",
    "_049041_",
    "_049043_",
    "_049044_",
    "_049046_",
    "_049047_",
    "_049049_",
    "_049050_",
    "_049051_",
    "_049052_",
    "_049053_",
    "_049054_",
    "_049055_",
    "_049056_",
    "_049057_",
    "_049058_",
    "_049059_",
    "_049060_",
    "_049061_",
    "_049062_",
    "_049063_",
    "_049064_",
    "_049065_",
    "_049066_",
    "_049067_",
    "_049068_",
    "_049069_",
    "_049070_",
    "_049073_",
    "_049074_",
    "_049075_",
    "_049076_",
    "_049077_",
    "_049078_",
    "_049079_",
    "_049080_",
    "_049083_",
    "_049084_",
    "_049085_",
    "_049086_",
    "_049087_",
    "_049088_",
    "_049089_",
    "_049090_",
    "_049091_",
    "_049092_",
    "_049093_",
    "_049094_",
    "_049095_",
    "_049096_",
    "_049097_",
    "_049098_",
    "_049099_",
    "_049100_",
    "_049101_",
    "_049102_",
    "_049103_",
    "_049104_",
    "_049105_",
    "_049106_",
    "_049107_",
    "_049108_",
    "_049109_",
    "_049110_",
    "_049111_",
    "_049112_",
    "_049113_",
    "_049114_",
    "_049115_",
    "_049116_",
    "_049117_",
    "_049118_",
    "_049119_",
    "_049127_",
    "_049128_",
    "_049129_",
    "_049130_",
    "_049131_",
    "_049132_",
    "_049133_",
    "_049134_",
    "_049135_",
    "_049136_",
    "_049137_",
    "_049139_",
    "_049140_",
    "_049141_",
    "_049142_",
    "_049143_",
    "_049144_",
    "_049145_",
    "_049146_",
    "_049147_",
    "_049148_",
    "_049149_",
    "_049150_",
    "_049151_",
    "_049152_",
    "_049154_",
    "_049155_",
    "_049159_",
    "_049160_",
    "_049161_",
    "_049162_",
    "_049163_",
    "_049164_",
    "_049165_",
    "_049166_",
    "_049167_",
    "_049168_",
    "_049169_",
    "_049170_",
    "_049171_",
    "_049172_",
    "_049173_",
    "_049174_",
    "_049175_",
    "_049176_",
    "_049177_",
    "_049178_",
    "_049179_",
    "_049180_",
    "_049181_",
    "_049182_",
    "_049183_",
    "_049184_",
    "_049185_",
    "_049186_",
    "_049187_",
    "_049188_",
    "_049189_",
    "_049190_",
    "_049191_",
    "_049192_",
    "_049193_",
    "_049194_",
    "_049195_",
    "_049196_",
    "_049197_",
    "_049198_",
    "_049199_",
    "_049200_",
    "_049201_",
    "_049202_",
    "_049203_",
    "_049204_",
    "_049205_",
    "_049206_",
    "_049207_",
    "_049208_",
    "_049209_",
    "_049210_",
    "_049211_",
    "_049212_",
    "_049213_",
    "_049214_",
    "_049215_",
    "_049216_",
    "_049217_",
    "_049218_",
    "_049219_",
    "_049220_",
    "_049221_",
    "_049222_",
    "_049223_",
    "_049224_",
    "_049225_",
    "_049226_",
    "_049227_",
    "_049228_",
    "_049229_",
    "_049230_",
    "_049231_",
    "_049232_",
    "_049233_",
    "_049234_",
    "_049235_",
    "_049236_",
    "_049237_",
    "_049238_",
    "_049239_",
    "_049240_",
    "_049242_",
    "_049243_",
    "_049244_",
    "_049245_",
    "_049246_",
    "_049247_",
    "_049248_",
    "_049249_",
    "_049250_",
    "_049251_",
    "_049252_",
    "_049253_",
    "_049254_",
    "_049255_",
    "_049256_",
    "_049257_",
    "_049258_",
    "_049259_",
    "_049260_",
    "_049261_",
    "_049262_",
    "_049263_",
    "_049264_",
    "_049265_",
    "_049266_",
    "_049267_",
    "_049268_",
    "_049269_",
    "_049293_",
    "rebuffer2439",
    "rebuffer2440",
    "rebuffer2470",
    "rebuffer2663",
    "rebuffer2664",
    "rebuffer2667",
    "rebuffer2817",
    "rebuffer2818",
    "rebuffer2844",
    "rebuffer2845",
    "rebuffer2846",
    # AHB slave: the address decode, which now includes the new registers
    "_073639_",
    "_082877_",
    "_082878_",
    "_082879_",
    "_082885_",
    "_082886_",
    "_082887_",
    "_082888_",
    "_082891_",
    "_082892_",
    "_082893_",
    "_082895_",
    "_082896_",
    "_082897_",
    "_082900_",
    "_082901_",
    "_082902_",
    "_082904_",
    "_082905_",
    "_082906_",
    "_082907_",
    "_082909_",
    "_082910_",
    "_082911_",
    "_082912_",
    "_082913_",
    "_082914_",
    "_082915_",
    "_082916_",
    "_082917_",
    "_082918_",
    "_082919_",
    "_082922_",
    "_082923_",
    "_082924_",
    "_082925_",
    "_082926_",
    "_082927_",
    "_082928_",
    "_082929_",
    "_082934_",
    "_082935_",
    "_082937_",
    "_082938_",
    "_082940_",
    "_082941_",
    "_082942_",
    "_082943_",
    "_082944_",
    "_085416_",
    "_085417_",
    "_085418_",
    "_085419_",
    "rebuffer2468",
    "rebuffer2469",
    # capture writer: captured and CAPTURE_DONE, held while the estimator is busy
    "_082865_",
    "_082866_",
    "_082867_",
    "_082868_",
    "_082869_",
    "_082871_",
    "_082872_",
    "_082873_",
    "_082874_",
    "_082875_",
    "_082876_",
    "_085268_",
    "_085269_",
    "_085270_",
    "_085271_",
    "_085272_",
    "_085273_",
    "_085274_",
    "_085275_",
    "_085276_",
    "_085277_",
    "_085278_",
    "_085279_",
    "_085280_",
    "_085281_",
    "_085282_",
    "_085283_",
    "_085284_",
    "_085285_",
    "_085286_",
    "_085287_",
    "_085288_",
    "_085289_",
    "_085308_",
    "_085314_",
    # capture clock gate: its enable register, held while the estimator is busy
    "_083172_",
    "_083174_",
    "_083175_",
    "_083176_",
    "_085438_",
    # control clock gate: its enable register, held while the estimator is busy
    "_085002_",
    "_085034_",
    "_085432_",
    "_085433_",
    "_085434_",
    # command handshake: PREAMBLE shadow and the start values at START
    "_051886_",
    "_051888_",
    "_051889_",
    "_051890_",
    "_051891_",
    "_051892_",
    "_051893_",
    "_051894_",
    "_051895_",
    "_051896_",
    "_051897_",
    "_051898_",
    "_051899_",
    "_051900_",
    "_051901_",
    "_051902_",
    "_051903_",
    "_051904_",
    "_051905_",
    "_051906_",
    "_051907_",
    "_051908_",
    "_051909_",
    "_051910_",
    "_051911_",
    "_051912_",
    "_073151_",
    "_073293_",
    "_073294_",
    "_073295_",
    "_073296_",
    "_073297_",
    "_073298_",
    "_073299_",
    "_073300_",
    "_073301_",
    "_073302_",
    "_073303_",
    "_073304_",
    "_073305_",
    "_073306_",
    "_073307_",
    "_073308_",
    "_073309_",
    "_073310_",
    "_073311_",
    "_073312_",
    "_073313_",
    "_073314_",
    "_073315_",
    "_073316_",
    "_073318_",
    "_073319_",
    "_073320_",
    # replay controller: the capture region's clock enable, held while the estimator is busy
    "_083180_",
    "_083181_",
    "_083182_",
    "_083184_",
    "_083185_",
    "_083186_",
    "_083189_",
    "_083190_",
    "_083192_",
    "_083194_",
    "_085035_",
    "_085036_",
    "_085038_",
    # status handshake: the report and its change detection, now with the estimate
    "_050522_",
    "_051171_",
    "_051173_",
    "_051174_",
    "_051175_",
    "_051177_",
    "_051179_",
    "_051181_",
    "_051183_",
    "_051185_",
    "_051187_",
    "_051189_",
    "_051191_",
    "_051193_",
    "_051195_",
    "_051197_",
    "_051199_",
    "_051201_",
    "_051203_",
    "_051205_",
    "_051207_",
    "_051209_",
    "_051211_",
    "_051213_",
    "_051215_",
    "_051217_",
    "_051236_",
    "_051238_",
    "_051240_",
    "_051242_",
    "_051244_",
    "_051246_",
    "_051248_",
    "_051250_",
    "_051252_",
    "_051254_",
    "_051256_",
    "_051263_",
    "_051265_",
    "_051267_",
    "_051269_",
    "_051271_",
    "_051273_",
    "_051275_",
    "_051277_",
    "_051279_",
    "_051281_",
    "_051283_",
    "_051285_",
    "_051287_",
    "_051289_",
    "_051291_",
    "_051293_",
    "_051295_",
    "_051297_",
    "_051299_",
    "_051301_",
    "_051303_",
    "_051305_",
    "_051307_",
    "_051309_",
    "_051326_",
    "_051327_",
    "_051328_",
    "_085008_",
    "_085457_",
    "rebuffer2958",
    "rebuffer2961",
]
reason = "the ECO replaces the fan-in cones of the changed registers and ports and removes the cells that only those cones read: 278 of the output ports: AHB read data with the new registers; 55 of the AHB slave: the address decode, which now includes the new registers; 35 of the capture writer: captured and CAPTURE_DONE, held while the estimator is busy; 5 of the capture clock gate: its enable register, held while the estimator is busy; 5 of the control clock gate: its enable register, held while the estimator is busy; 54 of the command handshake: PREAMBLE shadow and the start values at START; 13 of the replay controller: the capture region's clock enable, held while the estimator is busy; 68 of the status handshake: the report and its change detection, now with the estimate"
