# Gazania-RPE layout settings, speed grade 1,000 MHz
