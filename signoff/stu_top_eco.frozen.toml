# Generated from the ECO patch stage's lists: make eco-frozen
[frozen]
start = "build/stu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_cdc.apb_stall_word*",
    "u_cdc.stall_clear*",
    "u_cdc.stall_hold*",
    "u_drain.head_seen*",
    "u_drain.offered_seen*",
    "u_drain.reset_stalls_high*",
    "u_drain.reset_stalls_low*",
    "u_drain.stall_count*",
    "u_drain.u_stalls_high_gate.u_icg*",
    "u_drain.u_stalls_low_gate.u_icg*",
    "_12434_",
    "_12435_",
    "_12436_",
    "_12437_",
    "_12439_",
    "_12440_",
    "_12441_",
    "_12442_",
    "_12443_",
    "_12444_",
    "_12445_",
    "_12446_",
    "_12447_",
    "_12448_",
    "_12451_",
    "_12486_",
    "_12487_",
    "_12488_",
    "_12489_",
    "_12490_",
    "_12492_",
    "_12493_",
    "_12494_",
    "_12495_",
    "_12496_",
    "_12497_",
    "_12498_",
    "_12499_",
    "_12500_",
    "_12501_",
    "_12502_",
    "_12503_",
    "_12504_",
    "_12505_",
    "_12506_",
    "_12507_",
    "_12509_",
    "_12510_",
    "_12511_",
    "_12512_",
    "_12513_",
    "_12514_",
    "_12515_",
    "_12516_",
    "_12517_",
    "_12519_",
    "_12521_",
    "_12522_",
    "_12523_",
    "_12524_",
    "_12525_",
    "_12526_",
    "_12527_",
    "_12528_",
    "_12529_",
    "_12530_",
    "_12531_",
    "_12532_",
    "_12533_",
    "_12534_",
    "_12535_",
    "_12536_",
    "_12537_",
    "_12538_",
    "_12542_",
    "_12543_",
    "_12544_",
    "_12545_",
    "_12555_",
    "_12556_",
    "_12557_",
    "_12560_",
    "_12562_",
    "_12564_",
    "_12567_",
    "_12568_",
    "_12569_",
    "_12570_",
    "_12571_",
    "_12572_",
    "_12573_",
    "_12574_",
    "_12575_",
    "_12576_",
    "_12577_",
    "_12578_",
    "_12579_",
    "_12580_",
    "_12581_",
    "_12582_",
    "_12583_",
    "_12584_",
    "_12585_",
    "_12586_",
    "_12587_",
    "_12588_",
    "_12589_",
    "_12590_",
    "_12591_",
    "_12592_",
    "_12593_",
    "_12594_",
    "_12596_",
    "_12597_",
    "_12599_",
    "_12600_",
    "_12601_",
    "_12602_",
    "_12603_",
    "_12604_",
    "_12605_",
    "_12606_",
    "_12607_",
    "_12610_",
    "_12611_",
    "_12612_",
    "_12613_",
    "_12616_",
    "_12617_",
    "_12618_",
    "_12621_",
    "_12622_",
    "_12625_",
    "_12626_",
    "_12627_",
    "_12630_",
    "_12631_",
    "_12634_",
    "_12635_",
    "_12638_",
    "_12639_",
    "_12641_",
    "_12643_",
    "_12646_",
    "_12647_",
    "_12648_",
    "_12649_",
    "_12652_",
    "_12655_",
    "_12656_",
    "_12660_",
    "_12661_",
    "_12662_",
    "_12666_",
    "_12667_",
    "_12671_",
    "_12675_",
    "_12676_",
    "_12680_",
    "_12684_",
    "_12685_",
    "_12689_",
    "_12690_",
    "_12691_",
    "_12693_",
    "_12695_",
    "_12697_",
    "_12701_",
    "_12705_",
    "_12706_",
    "_12707_",
    "_12711_",
    "_12715_",
    "_12716_",
    "_12720_",
    "_12724_",
    "_12725_",
    "_12729_",
    "_12733_",
    "_12734_",
    "_12738_",
    "_12739_",
    "_12743_",
    "_12747_",
    "_12751_",
    "_12752_",
    "_12756_",
    "_12760_",
    "_12761_",
    "_12765_",
    "_15635_",
    "hold7537",
    "hold7538",
    "rebuffer1338",
    "rebuffer1914",
    "rebuffer46",
    "rebuffer4777",
    "rebuffer4778",
    "rebuffer4781",
    "rebuffer4786",
    "rebuffer4787",
    "rebuffer4788",
    "rebuffer4789",
    "rebuffer4790",
    "rebuffer4791",
    "rebuffer4794",
    "rebuffer48",
    "rebuffer4800",
    "rebuffer4801",
    "rebuffer4802",
    "rebuffer4803",
    "rebuffer4804",
    "rebuffer4805",
    "rebuffer4806",
    "rebuffer4807",
    "rebuffer4809",
    "rebuffer4810",
    "rebuffer4811",
    "rebuffer4812",
    "rebuffer4813",
    "rebuffer4814",
    "rebuffer4816",
    "rebuffer4817",
    "rebuffer4818",
    "rebuffer4819",
    "rebuffer4820",
    "rebuffer4821",
    "rebuffer4822",
    "rebuffer4823",
    "rebuffer4824",
    "rebuffer4825",
    "rebuffer4826",
    "rebuffer4827",
    "rebuffer4828",
    "rebuffer4829",
    "rebuffer4830",
    "rebuffer4831",
    "rebuffer5388",
    "rebuffer6073",
    "rebuffer6120",
    "rebuffer6123",
    "rebuffer6124",
    "rebuffer6125",
    "rebuffer6126",
    "rebuffer6127",
    "rebuffer6128",
    "rebuffer6129",
    "rebuffer6130",
    "rebuffer6131",
    "rebuffer6132",
    "rebuffer6133",
    "rebuffer6976",
    "remap7015",
]
reason = "release 1.2 is an ECO on the routed top of release 1.1: the new registers and clock gates are the only sinks added to the clock tree, on its leaves, and the gates of the changed cones that nothing reads any more are the only cells removed"
