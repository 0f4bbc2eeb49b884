# Written by scripts/bump_sources.py; do not edit by hand.
[power]
sources.VDD = [["M9", 7.68, 30.0], ["M9", 7.68, 150.0], ["M9", 7.68, 270.0], ["M9", 72.48, 90.0], ["M9", 72.48, 210.0], ["M9", 137.28, 30.0], ["M9", 137.28, 150.0], ["M9", 137.28, 270.0], ["M9", 202.08, 90.0], ["M9", 202.08, 210.0], ["M9", 266.88, 30.0], ["M9", 266.88, 150.0], ["M9", 266.88, 270.0], ["M9", 331.68, 90.0], ["M9", 331.68, 210.0], ["M9", 396.48, 30.0], ["M9", 396.48, 150.0], ["M9", 396.48, 270.0], ["M9", 461.28, 90.0], ["M9", 461.28, 210.0], ["M9", 526.08, 30.0], ["M9", 526.08, 150.0], ["M9", 526.08, 270.0], ["M9", 590.88, 90.0], ["M9", 590.88, 210.0], ["M9", 655.68, 30.0], ["M9", 655.68, 150.0], ["M9", 655.68, 270.0], ["M9", 720.48, 90.0], ["M9", 720.48, 210.0]]
sources.VSS = [["M9", 5.08, 90.0], ["M9", 5.08, 210.0], ["M9", 69.88, 30.0], ["M9", 69.88, 150.0], ["M9", 69.88, 270.0], ["M9", 134.68, 90.0], ["M9", 134.68, 210.0], ["M9", 199.48, 30.0], ["M9", 199.48, 150.0], ["M9", 199.48, 270.0], ["M9", 264.28, 90.0], ["M9", 264.28, 210.0], ["M9", 329.08, 30.0], ["M9", 329.08, 150.0], ["M9", 329.08, 270.0], ["M9", 393.88, 90.0], ["M9", 393.88, 210.0], ["M9", 458.68, 30.0], ["M9", 458.68, 150.0], ["M9", 458.68, 270.0], ["M9", 523.48, 90.0], ["M9", 523.48, 210.0], ["M9", 588.28, 30.0], ["M9", 588.28, 150.0], ["M9", 588.28, 270.0], ["M9", 653.08, 90.0], ["M9", 653.08, 210.0], ["M9", 717.88, 30.0], ["M9", 717.88, 150.0], ["M9", 717.88, 270.0]]
