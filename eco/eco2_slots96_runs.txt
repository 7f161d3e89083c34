+test=ec2_drr_long_windows +seed=1 +draws=2
+test=ec2_drr_long_windows +seed=2 +draws=2
+test=ec2_drr_long_windows +seed=3 +draws=2
+test=ec2_drr_long_windows +seed=4 +draws=2
+test=ec2_drr_long_windows +seed=5 +draws=2
+test=ec2_drr_long_windows +seed=6 +draws=2
+test=ec2_drr_long_windows +seed=7 +draws=2
+test=ec2_drr_long_windows +seed=8 +draws=2
+test=ec2_drr_long_windows +seed=9 +draws=2
+test=ec2_drr_long_windows +seed=10 +draws=2
+test=ec2_drr_long_windows +seed=11 +draws=2
+test=ec2_drr_long_windows +seed=12 +draws=2
+test=ec2_drr_long_windows +seed=13 +draws=2
+test=ec2_drr_long_windows +seed=14 +draws=2
+test=ec2_drr_long_windows +seed=15 +draws=2
+test=ec2_drr_long_windows +seed=16 +draws=2
+test=ec2_drr_long_windows +seed=17 +draws=2
+test=ec2_drr_long_windows +seed=18 +draws=2
+test=ec2_drr_long_windows +seed=19 +draws=2
+test=ec2_drr_long_windows +seed=20 +draws=2
+test=ec2_drr_fewest_first
+test=ec2_drr_fewest_first +seed=1
+test=ec2_drr_fewest_first +seed=2
+test=ec2_drr_twenty_four
+test=ec2_drr_twenty_four +seed=1
+test=ec2_drr_twenty_four +seed=2
+test=ec2_one_put_rate
+test=ec2_one_put_rate +seed=1
+test=ec2_one_put_rate +seed=2
+test=ec2_burst_drain
+test=ec2_burst_drain +seed=1
+test=ec2_burst_drain +seed=2
