# written by the functional ECO stage (flow/eco_functional_report.py)
[frozen]
start = "build/flow/results/asap7/furling_lwc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # placement: 542 gates of the old cones left without loads and swept
  '_065283_',
  '_065284_',
  '_065285_',
  '_065296_',
  '_065512_',
  '_065513_',
  '_074182_',
  '_074207_',
  '_074208_',
  '_074210_',
  '_074220_',
  '_074221_',
  '_074222_',
  '_074223_',
  '_074224_',
  '_074225_',
  '_074226_',
  '_074227_',
  '_074720_',
  '_074721_',
  '_074722_',
  '_074897_',
  '_074898_',
  '_092302_',
  '_092303_',
  '_092304_',
  '_092305_',
  '_092306_',
  '_092307_',
  '_092385_',
  '_092386_',
  '_092387_',
  '_092388_',
  '_092389_',
  '_092390_',
  '_092391_',
  '_092392_',
  '_092393_',
  '_092394_',
  '_092395_',
  '_092449_',
  '_092450_',
  '_092451_',
  '_092452_',
  '_092504_',
  '_092505_',
  '_092506_',
  '_092507_',
  '_092508_',
  '_092509_',
  '_092510_',
  '_092511_',
  '_092512_',
  '_092513_',
  '_092514_',
  '_092515_',
  '_092516_',
  '_092517_',
  '_092518_',
  '_092519_',
  '_092520_',
  '_092521_',
  '_092522_',
  '_092523_',
  '_092524_',
  '_092525_',
  '_092526_',
  '_092527_',
  '_092528_',
  '_092529_',
  '_092530_',
  '_092531_',
  '_092532_',
  '_092533_',
  '_092534_',
  '_092535_',
  '_092536_',
  '_092537_',
  '_092538_',
  '_092539_',
  '_092540_',
  '_092541_',
  '_092542_',
  '_092543_',
  '_092544_',
  '_092545_',
  '_092546_',
  '_092547_',
  '_092548_',
  '_092549_',
  '_092550_',
  '_092551_',
  '_092552_',
  '_092553_',
  '_092554_',
  '_092555_',
  '_092556_',
  '_092557_',
  '_092558_',
  '_092559_',
  '_092560_',
  '_092561_',
  '_092562_',
  '_092563_',
  '_092564_',
  '_092565_',
  '_092566_',
  '_092567_',
  '_092568_',
  '_092569_',
  '_092570_',
  '_092571_',
  '_092572_',
  '_092573_',
  '_092574_',
  '_092575_',
  '_092576_',
  '_092577_',
  '_092578_',
  '_092579_',
  '_092580_',
  '_092581_',
  '_092582_',
  '_092583_',
  '_092584_',
  '_092585_',
  '_092586_',
  '_092587_',
  '_092588_',
  '_092589_',
  '_092590_',
  '_092591_',
  '_092592_',
  '_092593_',
  '_092594_',
  '_092595_',
  '_092596_',
  '_092597_',
  '_092598_',
  '_092599_',
  '_092600_',
  '_092601_',
  '_092932_',
  '_093044_',
  '_093047_',
  '_093049_',
  '_093052_',
  '_093053_',
  '_093054_',
  '_093055_',
  '_093057_',
  '_093059_',
  '_093062_',
  '_093063_',
  '_093064_',
  '_093065_',
  '_093326_',
  '_093327_',
  '_093328_',
  '_093329_',
  '_093330_',
  '_093331_',
  '_093332_',
  '_093333_',
  '_093334_',
  '_097041_',
  '_097042_',
  '_097043_',
  '_097044_',
  '_097045_',
  '_097046_',
  '_097047_',
  '_097048_',
  '_097049_',
  '_097050_',
  '_097051_',
  '_097052_',
  '_097053_',
  '_097054_',
  '_097055_',
  '_097056_',
  '_097807_',
  '_097808_',
  '_097809_',
  '_097810_',
  '_097811_',
  '_097812_',
  '_097813_',
  '_097814_',
  '_097815_',
  '_097816_',
  '_097817_',
  '_097818_',
  '_097819_',
  '_097820_',
  '_097821_',
  '_097822_',
  '_097823_',
  '_097824_',
  '_097825_',
  '_097826_',
  '_097827_',
  '_097828_',
  '_097829_',
  '_097830_',
  '_097831_',
  '_097832_',
  '_097833_',
  '_097834_',
  '_097835_',
  '_097836_',
  '_097837_',
  '_097838_',
  '_097839_',
  '_097840_',
  '_097841_',
  '_097842_',
  '_097843_',
  '_097844_',
  '_097845_',
  '_097846_',
  '_097847_',
  '_097848_',
  '_097849_',
  '_097850_',
  '_097851_',
  '_097852_',
  '_097853_',
  '_097854_',
  '_097855_',
  '_097856_',
  '_097857_',
  '_097858_',
  '_097859_',
  '_097860_',
  '_097861_',
  '_097862_',
  '_097863_',
  '_097864_',
  '_097865_',
  '_097866_',
  '_097867_',
  '_097868_',
  '_097869_',
  '_097870_',
  '_097871_',
  '_097872_',
  '_097873_',
  '_097874_',
  '_097875_',
  '_097876_',
  '_097877_',
  '_097878_',
  '_097879_',
  '_097880_',
  '_097881_',
  '_098098_',
  '_098099_',
  '_098100_',
  '_098143_',
  '_098144_',
  '_098145_',
  '_098146_',
  '_098147_',
  '_098156_',
  '_098157_',
  '_098158_',
  '_098159_',
  '_098160_',
  '_098161_',
  '_098162_',
  '_098163_',
  '_098164_',
  '_098165_',
  '_098166_',
  '_098167_',
  '_098168_',
  '_098169_',
  '_098170_',
  '_098171_',
  '_098172_',
  '_098173_',
  '_098174_',
  '_098175_',
  '_098176_',
  '_098177_',
  '_098178_',
  '_098179_',
  '_098180_',
  '_098181_',
  '_098182_',
  '_098183_',
  '_098184_',
  '_098185_',
  '_098186_',
  '_098187_',
  '_098188_',
  '_098189_',
  '_098190_',
  '_098191_',
  '_098192_',
  '_098193_',
  '_098194_',
  '_098195_',
  '_098196_',
  '_098197_',
  '_098198_',
  '_098199_',
  '_098200_',
  '_098201_',
  '_098202_',
  '_098203_',
  '_098204_',
  '_098205_',
  '_098206_',
  '_098207_',
  '_098208_',
  '_098209_',
  '_098210_',
  '_098211_',
  '_098212_',
  '_098213_',
  '_098214_',
  '_098215_',
  '_098216_',
  '_098217_',
  '_098218_',
  '_098219_',
  '_098220_',
  '_098221_',
  '_098222_',
  '_098223_',
  '_098224_',
  '_098225_',
  '_098226_',
  '_098227_',
  '_098228_',
  '_098229_',
  '_098230_',
  '_098231_',
  '_098232_',
  '_098233_',
  '_098234_',
  '_098235_',
  '_098236_',
  '_098237_',
  '_098238_',
  '_098239_',
  '_098240_',
  '_098241_',
  '_098242_',
  '_098243_',
  '_098244_',
  '_098245_',
  '_098246_',
  '_098247_',
  '_098248_',
  '_098249_',
  '_098250_',
  '_098251_',
  '_098252_',
  '_098253_',
  '_098254_',
  '_098255_',
  '_098256_',
  '_098257_',
  '_098258_',
  '_098259_',
  '_100142_',
  '_100143_',
  '_100144_',
  '_100145_',
  '_100146_',
  '_100147_',
  '_100148_',
  '_100149_',
  '_100150_',
  '_100151_',
  '_100152_',
  '_100153_',
  '_100154_',
  '_100155_',
  '_100156_',
  '_100157_',
  '_100158_',
  '_100159_',
  '_100160_',
  '_100161_',
  '_100162_',
  '_100163_',
  '_100164_',
  '_100165_',
  '_100166_',
  '_100167_',
  '_100168_',
  '_100169_',
  '_100170_',
  '_100171_',
  '_100172_',
  '_100173_',
  '_100174_',
  '_100175_',
  '_100176_',
  '_100177_',
  '_100178_',
  '_100179_',
  '_100180_',
  '_100181_',
  '_100182_',
  '_100183_',
  '_100184_',
  '_100185_',
  '_100186_',
  '_100187_',
  '_100188_',
  '_100189_',
  '_100190_',
  '_100191_',
  '_100192_',
  '_100193_',
  '_100194_',
  '_100195_',
  '_100196_',
  '_100197_',
  '_100198_',
  '_100199_',
  '_100200_',
  '_100201_',
  '_100202_',
  '_100203_',
  '_100204_',
  '_100205_',
  '_100206_',
  '_100207_',
  '_100208_',
  '_100393_',
  '_100394_',
  '_100395_',
  '_100396_',
  '_100397_',
  '_100398_',
  '_100399_',
  '_100400_',
  '_100401_',
  '_100402_',
  '_100403_',
  '_100404_',
  '_100405_',
  '_100406_',
  '_100407_',
  '_100408_',
  '_100455_',
  '_100457_',
  '_100458_',
  '_100459_',
  '_100460_',
  '_100482_',
  '_100483_',
  '_101514_',
  '_101575_',
  '_101576_',
  '_101577_',
  '_101582_',
  '_101583_',
  '_101584_',
  '_101585_',
  '_101586_',
  '_101587_',
  '_101588_',
  '_101589_',
  '_101590_',
  '_101591_',
  '_101592_',
  '_101593_',
  '_101594_',
  '_101595_',
  '_101596_',
  '_101597_',
  '_101598_',
  '_101599_',
  '_101600_',
  '_101601_',
  '_101602_',
  '_101603_',
  '_101604_',
  '_101605_',
  '_101606_',
  '_101607_',
  '_101608_',
  '_101609_',
  '_101610_',
  '_101611_',
  '_101612_',
  '_101613_',
  '_101620_',
  '_101621_',
  '_102164_',
  '_102232_',
  '_102233_',
  '_102243_',
  '_102244_',
  '_102253_',
  '_102254_',
  '_102255_',
  '_102256_',
  '_102798_',
  '_102799_',
  '_102812_',
  '_102813_',
  'load_slew17448',
  'load_slew17458',
  'rebuffer3922',
  'rebuffer3923',
  'rebuffer3924',
  'rebuffer3926',
  'rebuffer3927',
  'rebuffer6999',
  'rebuffer7029',
  'rebuffer7124',
  'rebuffer7125',
  'rebuffer7126',
  'rebuffer7138',
  'rebuffer7139',
  'rebuffer7140',
  'rebuffer7141',
  'rebuffer7163',
  'rebuffer7164',
  'rebuffer7168',
  'rebuffer7169',
  'rebuffer7170',
  'rebuffer7173',
  'rebuffer7174',
  'rebuffer7175',
  'rebuffer7176',
  'rebuffer7177',
  'rebuffer7179',
  'rebuffer7191',
  'rebuffer7192',
  'rebuffer7193',
  'rebuffer7194',
  'rebuffer7195',
  'rebuffer7196',
  # clock tree: 34 flops of the new RTL, hung on existing leaf buffers and gates
  'u_pclk_snapshot.g_lane\[0\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[10\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[11\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[12\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[13\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[14\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[15\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[1\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[2\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[3\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[4\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[5\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[6\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[7\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[8\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.g_lane\[9\].marker_held$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[0\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[10\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[11\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[12\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[13\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[14\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[15\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[1\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[2\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[3\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[4\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[5\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[6\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[7\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[8\]$_SDFF_PP0_',
  'u_pclk_snapshot.marker_err\[9\]$_SDFF_PP0_',
  'u_pclk_snapshot.u_link_up_sync.stage1$_DFF_PN0_',
  'u_pclk_snapshot.u_link_up_sync.stage2$_DFF_PN0_'
]
reason = "functional ECO: the removed cells are dead gates of the old cones, and the added flops hang on existing clock leaves"
