# Written by make frozen (scripts/write_frozen.sh) from the ECO stage's
# list of removed base cells; make check-frozen compares it.

# Release 1.1 is a functional ECO on release 1.0's cluster. The patch
# adds the release level's registers and logic beside the readout and
# removes the 1.0 gates that they replace. Every other cell of 1.0 keeps
# its place.
[frozen]
start  = "build/base/build/sad_cluster/9_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the release 1.1 patch removes these release 1.0 gates, whose registers now take their inputs from the new logic"
except = ["_5286_", "_5288_", "_5289_", "_5290_", "_5291_", "_5292_", "_5293_", "_5296_", "_5297_", "_5298_", "_5301_", "_5302_", "_5303_", "_5305_", "_5306_", "_5307_", "_5309_", "_5310_", "_5311_", "_5312_", "_5313_", "_5314_", "_5315_", "_5316_", "_5317_", "_5318_", "_5319_", "_5321_", "_5322_", "_5323_", "_5324_", "_5325_", "_5326_", "_5328_", "_5329_", "_5330_", "_5331_", "_5332_", "_5333_", "_5334_", "_5335_", "_5336_", "_5337_", "_5338_", "_5339_", "_5340_", "_5341_", "_5342_", "_5343_", "_5348_", "_5349_", "_5350_", "_5351_", "_5352_", "_5353_", "_5354_", "_5355_", "_5356_", "_5357_", "_5358_", "_5359_", "_5360_", "_5361_", "_5362_", "_9121_", "_9122_", "_9123_", "place2422", "place2423", "place2424", "place2425"]
