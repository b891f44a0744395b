# Frozen table of the release 1.3 ECO, written by r13/final.tcl; do not edit
[frozen]
start = "$release/blesbok_itr.def"
keep = ["ports", "pin_order", "pins", "outline", "placement"]
layers = ["M8", "M9"]
except = [
    # AHB slave: the COMMAND decision and the end of an accepted command, which now waits for the report with the new sequence bit
    "_076808_",
    "_076827_",
    "_076828_",
    "_076829_",
    "_076830_",
    "_076831_",
    "_076832_",
    "_076833_",
    "_076834_",
    "_076835_",
    "_076837_",
    "_076838_",
    "_076839_",
    "_081651_",
    "_081652_",
    "_081653_",
    "_081654_",
    "_081655_",
    "_081656_",
    "_081657_",
    "_081658_",
    "_081659_",
    "_081660_",
    "_081661_",
    "_081662_",
    "_081664_",
    "_081706_",
    "_081707_",
    "_081708_",
    "_081709_",
    "_081710_",
    "_081711_",
    "_081712_",
    "_081863_",
    "_083101_",
    "_086998_",
    "_086999_",
    "_087000_",
    "_087002_",
    "_087003_",
    "_087004_",
    "_087005_",
    "_087006_",
    "_087007_",
    "_087532_",
    "_087569_",
    "_087571_",
    # status handshake: the resend flag, which a new command sequence bit sets
    "_092584_",
]
reason = "the ECO replaces the fan-in cones of the changed registers and removes the cells that only those cones read: 47 of the AHB slave: the COMMAND decision and the end of an accepted command, which now waits for the report with the new sequence bit; 1 of the status handshake: the resend flag, which a new command sequence bit sets"
