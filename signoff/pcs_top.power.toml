# Written by scripts/bump_sources.py; do not edit by hand.
[power]
sources.VDD = [["M9", 4.8, 30.0], ["M9", 4.8, 150.0], ["M9", 4.8, 270.0], ["M9", 69.6, 90.0], ["M9", 69.6, 210.0], ["M9", 134.4, 30.0], ["M9", 134.4, 150.0], ["M9", 134.4, 270.0], ["M9", 199.2, 90.0], ["M9", 199.2, 210.0], ["M9", 264.0, 30.0], ["M9", 264.0, 150.0], ["M9", 264.0, 270.0], ["M9", 328.8, 90.0], ["M9", 328.8, 210.0], ["M9", 393.6, 30.0], ["M9", 393.6, 150.0], ["M9", 393.6, 270.0], ["M9", 458.4, 90.0], ["M9", 458.4, 210.0], ["M9", 523.2, 30.0], ["M9", 523.2, 150.0], ["M9", 523.2, 270.0], ["M9", 588.0, 90.0], ["M9", 588.0, 210.0], ["M9", 652.8, 30.0], ["M9", 652.8, 150.0], ["M9", 652.8, 270.0], ["M9", 717.6, 90.0], ["M9", 717.6, 210.0]]
sources.VSS = [["M9", 7.4, 90.0], ["M9", 7.4, 210.0], ["M9", 72.2, 30.0], ["M9", 72.2, 150.0], ["M9", 72.2, 270.0], ["M9", 137.0, 90.0], ["M9", 137.0, 210.0], ["M9", 201.8, 30.0], ["M9", 201.8, 150.0], ["M9", 201.8, 270.0], ["M9", 266.6, 90.0], ["M9", 266.6, 210.0], ["M9", 331.4, 30.0], ["M9", 331.4, 150.0], ["M9", 331.4, 270.0], ["M9", 396.2, 90.0], ["M9", 396.2, 210.0], ["M9", 461.0, 30.0], ["M9", 461.0, 150.0], ["M9", 461.0, 270.0], ["M9", 525.8, 90.0], ["M9", 525.8, 210.0], ["M9", 590.6, 30.0], ["M9", 590.6, 150.0], ["M9", 590.6, 270.0], ["M9", 655.4, 90.0], ["M9", 655.4, 210.0], ["M9", 720.2, 30.0], ["M9", 720.2, 150.0], ["M9", 720.2, 270.0]]
