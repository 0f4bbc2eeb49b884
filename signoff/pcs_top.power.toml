# Written by scripts/bump_sources.py; do not edit by hand.
[power]
sources.VDD = [
    ["M9", 7.68, 22.8], ["M9", 7.68, 26.4], ["M9", 7.68, 30.0], ["M9", 7.68, 33.6], ["M9", 7.68, 37.2], ["M9", 13.08, 22.8], ["M9", 13.08, 26.4], ["M9", 13.08, 30.0], ["M9", 13.08, 33.6], ["M9", 13.08, 37.2],
    ["M9", 7.68, 142.8], ["M9", 7.68, 146.4], ["M9", 7.68, 150.0], ["M9", 7.68, 153.6], ["M9", 7.68, 157.2], ["M9", 13.08, 142.8], ["M9", 13.08, 146.4], ["M9", 13.08, 150.0], ["M9", 13.08, 153.6], ["M9", 13.08, 157.2],
    ["M9", 7.68, 262.8], ["M9", 7.68, 266.4], ["M9", 7.68, 270.0], ["M9", 7.68, 273.6], ["M9", 7.68, 277.2], ["M9", 13.08, 262.8], ["M9", 13.08, 266.4], ["M9", 13.08, 270.0], ["M9", 13.08, 273.6], ["M9", 13.08, 277.2],
    ["M9", 67.08, 82.8], ["M9", 67.08, 86.4], ["M9", 67.08, 90.0], ["M9", 67.08, 93.6], ["M9", 67.08, 97.2], ["M9", 72.48, 82.8], ["M9", 72.48, 86.4], ["M9", 72.48, 90.0], ["M9", 72.48, 93.6], ["M9", 72.48, 97.2], ["M9", 77.88, 82.8], ["M9", 77.88, 86.4], ["M9", 77.88, 90.0], ["M9", 77.88, 93.6], ["M9", 77.88, 97.2],
    ["M9", 67.08, 202.8], ["M9", 67.08, 206.4], ["M9", 67.08, 210.0], ["M9", 67.08, 213.6], ["M9", 67.08, 217.2], ["M9", 72.48, 202.8], ["M9", 72.48, 206.4], ["M9", 72.48, 210.0], ["M9", 72.48, 213.6], ["M9", 72.48, 217.2], ["M9", 77.88, 202.8], ["M9", 77.88, 206.4], ["M9", 77.88, 210.0], ["M9", 77.88, 213.6], ["M9", 77.88, 217.2],
    ["M9", 131.88, 22.8], ["M9", 131.88, 26.4], ["M9", 131.88, 30.0], ["M9", 131.88, 33.6], ["M9", 131.88, 37.2], ["M9", 137.28, 22.8], ["M9", 137.28, 26.4], ["M9", 137.28, 30.0], ["M9", 137.28, 33.6], ["M9", 137.28, 37.2], ["M9", 142.68, 22.8], ["M9", 142.68, 26.4], ["M9", 142.68, 30.0], ["M9", 142.68, 33.6], ["M9", 142.68, 37.2],
    ["M9", 131.88, 142.8], ["M9", 131.88, 146.4], ["M9", 131.88, 150.0], ["M9", 131.88, 153.6], ["M9", 131.88, 157.2], ["M9", 137.28, 142.8], ["M9", 137.28, 146.4], ["M9", 137.28, 150.0], ["M9", 137.28, 153.6], ["M9", 137.28, 157.2], ["M9", 142.68, 142.8], ["M9", 142.68, 146.4], ["M9", 142.68, 150.0], ["M9", 142.68, 153.6], ["M9", 142.68, 157.2],
    ["M9", 131.88, 262.8], ["M9", 131.88, 266.4], ["M9", 131.88, 270.0], ["M9", 131.88, 273.6], ["M9", 131.88, 277.2], ["M9", 137.28, 262.8], ["M9", 137.28, 266.4], ["M9", 137.28, 270.0], ["M9", 137.28, 273.6], ["M9", 137.28, 277.2], ["M9", 142.68, 262.8], ["M9", 142.68, 266.4], ["M9", 142.68, 270.0], ["M9", 142.68, 273.6], ["M9", 142.68, 277.2],
    ["M9", 196.68, 82.8], ["M9", 196.68, 86.4], ["M9", 196.68, 90.0], ["M9", 196.68, 93.6], ["M9", 196.68, 97.2], ["M9", 202.08, 82.8], ["M9", 202.08, 86.4], ["M9", 202.08, 90.0], ["M9", 202.08, 93.6], ["M9", 202.08, 97.2], ["M9", 207.48, 82.8], ["M9", 207.48, 86.4], ["M9", 207.48, 90.0], ["M9", 207.48, 93.6], ["M9", 207.48, 97.2],
    ["M9", 196.68, 202.8], ["M9", 196.68, 206.4], ["M9", 196.68, 210.0], ["M9", 196.68, 213.6], ["M9", 196.68, 217.2], ["M9", 202.08, 202.8], ["M9", 202.08, 206.4], ["M9", 202.08, 210.0], ["M9", 202.08, 213.6], ["M9", 202.08, 217.2], ["M9", 207.48, 202.8], ["M9", 207.48, 206.4], ["M9", 207.48, 210.0], ["M9", 207.48, 213.6], ["M9", 207.48, 217.2],
    ["M9", 261.48, 22.8], ["M9", 261.48, 26.4], ["M9", 261.48, 30.0], ["M9", 261.48, 33.6], ["M9", 261.48, 37.2], ["M9", 266.88, 22.8], ["M9", 266.88, 26.4], ["M9", 266.88, 30.0], ["M9", 266.88, 33.6], ["M9", 266.88, 37.2], ["M9", 272.28, 22.8], ["M9", 272.28, 26.4], ["M9", 272.28, 30.0], ["M9", 272.28, 33.6], ["M9", 272.28, 37.2],
    ["M9", 261.48, 142.8], ["M9", 261.48, 146.4], ["M9", 261.48, 150.0], ["M9", 261.48, 153.6], ["M9", 261.48, 157.2], ["M9", 266.88, 142.8], ["M9", 266.88, 146.4], ["M9", 266.88, 150.0], ["M9", 266.88, 153.6], ["M9", 266.88, 157.2], ["M9", 272.28, 142.8], ["M9", 272.28, 146.4], ["M9", 272.28, 150.0], ["M9", 272.28, 153.6], ["M9", 272.28, 157.2],
    ["M9", 261.48, 262.8], ["M9", 261.48, 266.4], ["M9", 261.48, 270.0], ["M9", 261.48, 273.6], ["M9", 261.48, 277.2], ["M9", 266.88, 262.8], ["M9", 266.88, 266.4], ["M9", 266.88, 270.0], ["M9", 266.88, 273.6], ["M9", 266.88, 277.2], ["M9", 272.28, 262.8], ["M9", 272.28, 266.4], ["M9", 272.28, 270.0], ["M9", 272.28, 273.6], ["M9", 272.28, 277.2],
    ["M9", 326.28, 82.8], ["M9", 326.28, 86.4], ["M9", 326.28, 90.0], ["M9", 326.28, 93.6], ["M9", 326.28, 97.2], ["M9", 331.68, 82.8], ["M9", 331.68, 86.4], ["M9", 331.68, 90.0], ["M9", 331.68, 93.6], ["M9", 331.68, 97.2], ["M9", 337.08, 82.8], ["M9", 337.08, 86.4], ["M9", 337.08, 90.0], ["M9", 337.08, 93.6], ["M9", 337.08, 97.2],
    ["M9", 326.28, 202.8], ["M9", 326.28, 206.4], ["M9", 326.28, 210.0], ["M9", 326.28, 213.6], ["M9", 326.28, 217.2], ["M9", 331.68, 202.8], ["M9", 331.68, 206.4], ["M9", 331.68, 210.0], ["M9", 331.68, 213.6], ["M9", 331.68, 217.2], ["M9", 337.08, 202.8], ["M9", 337.08, 206.4], ["M9", 337.08, 210.0], ["M9", 337.08, 213.6], ["M9", 337.08, 217.2],
    ["M9", 391.08, 22.8], ["M9", 391.08, 26.4], ["M9", 391.08, 30.0], ["M9", 391.08, 33.6], ["M9", 391.08, 37.2], ["M9", 396.48, 22.8], ["M9", 396.48, 26.4], ["M9", 396.48, 30.0], ["M9", 396.48, 33.6], ["M9", 396.48, 37.2], ["M9", 401.88, 22.8], ["M9", 401.88, 26.4], ["M9", 401.88, 30.0], ["M9", 401.88, 33.6], ["M9", 401.88, 37.2],
    ["M9", 391.08, 142.8], ["M9", 391.08, 146.4], ["M9", 391.08, 150.0], ["M9", 391.08, 153.6], ["M9", 391.08, 157.2], ["M9", 396.48, 142.8], ["M9", 396.48, 146.4], ["M9", 396.48, 150.0], ["M9", 396.48, 153.6], ["M9", 396.48, 157.2], ["M9", 401.88, 142.8], ["M9", 401.88, 146.4], ["M9", 401.88, 150.0], ["M9", 401.88, 153.6], ["M9", 401.88, 157.2],
    ["M9", 391.08, 262.8], ["M9", 391.08, 266.4], ["M9", 391.08, 270.0], ["M9", 391.08, 273.6], ["M9", 391.08, 277.2], ["M9", 396.48, 262.8], ["M9", 396.48, 266.4], ["M9", 396.48, 270.0], ["M9", 396.48, 273.6], ["M9", 396.48, 277.2], ["M9", 401.88, 262.8], ["M9", 401.88, 266.4], ["M9", 401.88, 270.0], ["M9", 401.88, 273.6], ["M9", 401.88, 277.2],
    ["M9", 455.88, 82.8], ["M9", 455.88, 86.4], ["M9", 455.88, 90.0], ["M9", 455.88, 93.6], ["M9", 455.88, 97.2], ["M9", 461.28, 82.8], ["M9", 461.28, 86.4], ["M9", 461.28, 90.0], ["M9", 461.28, 93.6], ["M9", 461.28, 97.2], ["M9", 466.68, 82.8], ["M9", 466.68, 86.4], ["M9", 466.68, 90.0], ["M9", 466.68, 93.6], ["M9", 466.68, 97.2],
    ["M9", 455.88, 202.8], ["M9", 455.88, 206.4], ["M9", 455.88, 210.0], ["M9", 455.88, 213.6], ["M9", 455.88, 217.2], ["M9", 461.28, 202.8], ["M9", 461.28, 206.4], ["M9", 461.28, 210.0], ["M9", 461.28, 213.6], ["M9", 461.28, 217.2], ["M9", 466.68, 202.8], ["M9", 466.68, 206.4], ["M9", 466.68, 210.0], ["M9", 466.68, 213.6], ["M9", 466.68, 217.2],
    ["M9", 520.68, 22.8], ["M9", 520.68, 26.4], ["M9", 520.68, 30.0], ["M9", 520.68, 33.6], ["M9", 520.68, 37.2], ["M9", 526.08, 22.8], ["M9", 526.08, 26.4], ["M9", 526.08, 30.0], ["M9", 526.08, 33.6], ["M9", 526.08, 37.2], ["M9", 531.48, 22.8], ["M9", 531.48, 26.4], ["M9", 531.48, 30.0], ["M9", 531.48, 33.6], ["M9", 531.48, 37.2],
    ["M9", 520.68, 142.8], ["M9", 520.68, 146.4], ["M9", 520.68, 150.0], ["M9", 520.68, 153.6], ["M9", 520.68, 157.2], ["M9", 526.08, 142.8], ["M9", 526.08, 146.4], ["M9", 526.08, 150.0], ["M9", 526.08, 153.6], ["M9", 526.08, 157.2], ["M9", 531.48, 142.8], ["M9", 531.48, 146.4], ["M9", 531.48, 150.0], ["M9", 531.48, 153.6], ["M9", 531.48, 157.2],
    ["M9", 520.68, 262.8], ["M9", 520.68, 266.4], ["M9", 520.68, 270.0], ["M9", 520.68, 273.6], ["M9", 520.68, 277.2], ["M9", 526.08, 262.8], ["M9", 526.08, 266.4], ["M9", 526.08, 270.0], ["M9", 526.08, 273.6], ["M9", 526.08, 277.2], ["M9", 531.48, 262.8], ["M9", 531.48, 266.4], ["M9", 531.48, 270.0], ["M9", 531.48, 273.6], ["M9", 531.48, 277.2],
    ["M9", 585.48, 82.8], ["M9", 585.48, 86.4], ["M9", 585.48, 90.0], ["M9", 585.48, 93.6], ["M9", 585.48, 97.2], ["M9", 590.88, 82.8], ["M9", 590.88, 86.4], ["M9", 590.88, 90.0], ["M9", 590.88, 93.6], ["M9", 590.88, 97.2], ["M9", 596.28, 82.8], ["M9", 596.28, 86.4], ["M9", 596.28, 90.0], ["M9", 596.28, 93.6], ["M9", 596.28, 97.2],
    ["M9", 585.48, 202.8], ["M9", 585.48, 206.4], ["M9", 585.48, 210.0], ["M9", 585.48, 213.6], ["M9", 585.48, 217.2], ["M9", 590.88, 202.8], ["M9", 590.88, 206.4], ["M9", 590.88, 210.0], ["M9", 590.88, 213.6], ["M9", 590.88, 217.2], ["M9", 596.28, 202.8], ["M9", 596.28, 206.4], ["M9", 596.28, 210.0], ["M9", 596.28, 213.6], ["M9", 596.28, 217.2],
    ["M9", 650.28, 22.8], ["M9", 650.28, 26.4], ["M9", 650.28, 30.0], ["M9", 650.28, 33.6], ["M9", 650.28, 37.2], ["M9", 655.68, 22.8], ["M9", 655.68, 26.4], ["M9", 655.68, 30.0], ["M9", 655.68, 33.6], ["M9", 655.68, 37.2], ["M9", 661.08, 22.8], ["M9", 661.08, 26.4], ["M9", 661.08, 30.0], ["M9", 661.08, 33.6], ["M9", 661.08, 37.2],
    ["M9", 650.28, 142.8], ["M9", 650.28, 146.4], ["M9", 650.28, 150.0], ["M9", 650.28, 153.6], ["M9", 650.28, 157.2], ["M9", 655.68, 142.8], ["M9", 655.68, 146.4], ["M9", 655.68, 150.0], ["M9", 655.68, 153.6], ["M9", 655.68, 157.2], ["M9", 661.08, 142.8], ["M9", 661.08, 146.4], ["M9", 661.08, 150.0], ["M9", 661.08, 153.6], ["M9", 661.08, 157.2],
    ["M9", 650.28, 262.8], ["M9", 650.28, 266.4], ["M9", 650.28, 270.0], ["M9", 650.28, 273.6], ["M9", 650.28, 277.2], ["M9", 655.68, 262.8], ["M9", 655.68, 266.4], ["M9", 655.68, 270.0], ["M9", 655.68, 273.6], ["M9", 655.68, 277.2], ["M9", 661.08, 262.8], ["M9", 661.08, 266.4], ["M9", 661.08, 270.0], ["M9", 661.08, 273.6], ["M9", 661.08, 277.2],
    ["M9", 715.08, 82.8], ["M9", 715.08, 86.4], ["M9", 715.08, 90.0], ["M9", 715.08, 93.6], ["M9", 715.08, 97.2], ["M9", 720.48, 82.8], ["M9", 720.48, 86.4], ["M9", 720.48, 90.0], ["M9", 720.48, 93.6], ["M9", 720.48, 97.2], ["M9", 725.88, 82.8], ["M9", 725.88, 86.4], ["M9", 725.88, 90.0], ["M9", 725.88, 93.6], ["M9", 725.88, 97.2],
    ["M9", 715.08, 202.8], ["M9", 715.08, 206.4], ["M9", 715.08, 210.0], ["M9", 715.08, 213.6], ["M9", 715.08, 217.2], ["M9", 720.48, 202.8], ["M9", 720.48, 206.4], ["M9", 720.48, 210.0], ["M9", 720.48, 213.6], ["M9", 720.48, 217.2], ["M9", 725.88, 202.8], ["M9", 725.88, 206.4], ["M9", 725.88, 210.0], ["M9", 725.88, 213.6], ["M9", 725.88, 217.2],
]
sources.VSS = [
    ["M9", 5.08, 82.8], ["M9", 5.08, 86.4], ["M9", 5.08, 90.0], ["M9", 5.08, 93.6], ["M9", 5.08, 97.2], ["M9", 10.48, 82.8], ["M9", 10.48, 86.4], ["M9", 10.48, 90.0], ["M9", 10.48, 93.6], ["M9", 10.48, 97.2],
    ["M9", 5.08, 202.8], ["M9", 5.08, 206.4], ["M9", 5.08, 210.0], ["M9", 5.08, 213.6], ["M9", 5.08, 217.2], ["M9", 10.48, 202.8], ["M9", 10.48, 206.4], ["M9", 10.48, 210.0], ["M9", 10.48, 213.6], ["M9", 10.48, 217.2],
    ["M9", 64.48, 22.8], ["M9", 64.48, 26.4], ["M9", 64.48, 30.0], ["M9", 64.48, 33.6], ["M9", 64.48, 37.2], ["M9", 69.88, 22.8], ["M9", 69.88, 26.4], ["M9", 69.88, 30.0], ["M9", 69.88, 33.6], ["M9", 69.88, 37.2], ["M9", 75.28, 22.8], ["M9", 75.28, 26.4], ["M9", 75.28, 30.0], ["M9", 75.28, 33.6], ["M9", 75.28, 37.2],
    ["M9", 64.48, 142.8], ["M9", 64.48, 146.4], ["M9", 64.48, 150.0], ["M9", 64.48, 153.6], ["M9", 64.48, 157.2], ["M9", 69.88, 142.8], ["M9", 69.88, 146.4], ["M9", 69.88, 150.0], ["M9", 69.88, 153.6], ["M9", 69.88, 157.2], ["M9", 75.28, 142.8], ["M9", 75.28, 146.4], ["M9", 75.28, 150.0], ["M9", 75.28, 153.6], ["M9", 75.28, 157.2],
    ["M9", 64.48, 262.8], ["M9", 64.48, 266.4], ["M9", 64.48, 270.0], ["M9", 64.48, 273.6], ["M9", 64.48, 277.2], ["M9", 69.88, 262.8], ["M9", 69.88, 266.4], ["M9", 69.88, 270.0], ["M9", 69.88, 273.6], ["M9", 69.88, 277.2], ["M9", 75.28, 262.8], ["M9", 75.28, 266.4], ["M9", 75.28, 270.0], ["M9", 75.28, 273.6], ["M9", 75.28, 277.2],
    ["M9", 129.28, 82.8], ["M9", 129.28, 86.4], ["M9", 129.28, 90.0], ["M9", 129.28, 93.6], ["M9", 129.28, 97.2], ["M9", 134.68, 82.8], ["M9", 134.68, 86.4], ["M9", 134.68, 90.0], ["M9", 134.68, 93.6], ["M9", 134.68, 97.2], ["M9", 140.08, 82.8], ["M9", 140.08, 86.4], ["M9", 140.08, 90.0], ["M9", 140.08, 93.6], ["M9", 140.08, 97.2],
    ["M9", 129.28, 202.8], ["M9", 129.28, 206.4], ["M9", 129.28, 210.0], ["M9", 129.28, 213.6], ["M9", 129.28, 217.2], ["M9", 134.68, 202.8], ["M9", 134.68, 206.4], ["M9", 134.68, 210.0], ["M9", 134.68, 213.6], ["M9", 134.68, 217.2], ["M9", 140.08, 202.8], ["M9", 140.08, 206.4], ["M9", 140.08, 210.0], ["M9", 140.08, 213.6], ["M9", 140.08, 217.2],
    ["M9", 194.08, 22.8], ["M9", 194.08, 26.4], ["M9", 194.08, 30.0], ["M9", 194.08, 33.6], ["M9", 194.08, 37.2], ["M9", 199.48, 22.8], ["M9", 199.48, 26.4], ["M9", 199.48, 30.0], ["M9", 199.48, 33.6], ["M9", 199.48, 37.2], ["M9", 204.88, 22.8], ["M9", 204.88, 26.4], ["M9", 204.88, 30.0], ["M9", 204.88, 33.6], ["M9", 204.88, 37.2],
    ["M9", 194.08, 142.8], ["M9", 194.08, 146.4], ["M9", 194.08, 150.0], ["M9", 194.08, 153.6], ["M9", 194.08, 157.2], ["M9", 199.48, 142.8], ["M9", 199.48, 146.4], ["M9", 199.48, 150.0], ["M9", 199.48, 153.6], ["M9", 199.48, 157.2], ["M9", 204.88, 142.8], ["M9", 204.88, 146.4], ["M9", 204.88, 150.0], ["M9", 204.88, 153.6], ["M9", 204.88, 157.2],
    ["M9", 194.08, 262.8], ["M9", 194.08, 266.4], ["M9", 194.08, 270.0], ["M9", 194.08, 273.6], ["M9", 194.08, 277.2], ["M9", 199.48, 262.8], ["M9", 199.48, 266.4], ["M9", 199.48, 270.0], ["M9", 199.48, 273.6], ["M9", 199.48, 277.2], ["M9", 204.88, 262.8], ["M9", 204.88, 266.4], ["M9", 204.88, 270.0], ["M9", 204.88, 273.6], ["M9", 204.88, 277.2],
    ["M9", 258.88, 82.8], ["M9", 258.88, 86.4], ["M9", 258.88, 90.0], ["M9", 258.88, 93.6], ["M9", 258.88, 97.2], ["M9", 264.28, 82.8], ["M9", 264.28, 86.4], ["M9", 264.28, 90.0], ["M9", 264.28, 93.6], ["M9", 264.28, 97.2], ["M9", 269.68, 82.8], ["M9", 269.68, 86.4], ["M9", 269.68, 90.0], ["M9", 269.68, 93.6], ["M9", 269.68, 97.2],
    ["M9", 258.88, 202.8], ["M9", 258.88, 206.4], ["M9", 258.88, 210.0], ["M9", 258.88, 213.6], ["M9", 258.88, 217.2], ["M9", 264.28, 202.8], ["M9", 264.28, 206.4], ["M9", 264.28, 210.0], ["M9", 264.28, 213.6], ["M9", 264.28, 217.2], ["M9", 269.68, 202.8], ["M9", 269.68, 206.4], ["M9", 269.68, 210.0], ["M9", 269.68, 213.6], ["M9", 269.68, 217.2],
    ["M9", 323.68, 22.8], ["M9", 323.68, 26.4], ["M9", 323.68, 30.0], ["M9", 323.68, 33.6], ["M9", 323.68, 37.2], ["M9", 329.08, 22.8], ["M9", 329.08, 26.4], ["M9", 329.08, 30.0], ["M9", 329.08, 33.6], ["M9", 329.08, 37.2], ["M9", 334.48, 22.8], ["M9", 334.48, 26.4], ["M9", 334.48, 30.0], ["M9", 334.48, 33.6], ["M9", 334.48, 37.2],
    ["M9", 323.68, 142.8], ["M9", 323.68, 146.4], ["M9", 323.68, 150.0], ["M9", 323.68, 153.6], ["M9", 323.68, 157.2], ["M9", 329.08, 142.8], ["M9", 329.08, 146.4], ["M9", 329.08, 150.0], ["M9", 329.08, 153.6], ["M9", 329.08, 157.2], ["M9", 334.48, 142.8], ["M9", 334.48, 146.4], ["M9", 334.48, 150.0], ["M9", 334.48, 153.6], ["M9", 334.48, 157.2],
    ["M9", 323.68, 262.8], ["M9", 323.68, 266.4], ["M9", 323.68, 270.0], ["M9", 323.68, 273.6], ["M9", 323.68, 277.2], ["M9", 329.08, 262.8], ["M9", 329.08, 266.4], ["M9", 329.08, 270.0], ["M9", 329.08, 273.6], ["M9", 329.08, 277.2], ["M9", 334.48, 262.8], ["M9", 334.48, 266.4], ["M9", 334.48, 270.0], ["M9", 334.48, 273.6], ["M9", 334.48, 277.2],
    ["M9", 388.48, 82.8], ["M9", 388.48, 86.4], ["M9", 388.48, 90.0], ["M9", 388.48, 93.6], ["M9", 388.48, 97.2], ["M9", 393.88, 82.8], ["M9", 393.88, 86.4], ["M9", 393.88, 90.0], ["M9", 393.88, 93.6], ["M9", 393.88, 97.2], ["M9", 399.28, 82.8], ["M9", 399.28, 86.4], ["M9", 399.28, 90.0], ["M9", 399.28, 93.6], ["M9", 399.28, 97.2],
    ["M9", 388.48, 202.8], ["M9", 388.48, 206.4], ["M9", 388.48, 210.0], ["M9", 388.48, 213.6], ["M9", 388.48, 217.2], ["M9", 393.88, 202.8], ["M9", 393.88, 206.4], ["M9", 393.88, 210.0], ["M9", 393.88, 213.6], ["M9", 393.88, 217.2], ["M9", 399.28, 202.8], ["M9", 399.28, 206.4], ["M9", 399.28, 210.0], ["M9", 399.28, 213.6], ["M9", 399.28, 217.2],
    ["M9", 453.28, 22.8], ["M9", 453.28, 26.4], ["M9", 453.28, 30.0], ["M9", 453.28, 33.6], ["M9", 453.28, 37.2], ["M9", 458.68, 22.8], ["M9", 458.68, 26.4], ["M9", 458.68, 30.0], ["M9", 458.68, 33.6], ["M9", 458.68, 37.2], ["M9", 464.08, 22.8], ["M9", 464.08, 26.4], ["M9", 464.08, 30.0], ["M9", 464.08, 33.6], ["M9", 464.08, 37.2],
    ["M9", 453.28, 142.8], ["M9", 453.28, 146.4], ["M9", 453.28, 150.0], ["M9", 453.28, 153.6], ["M9", 453.28, 157.2], ["M9", 458.68, 142.8], ["M9", 458.68, 146.4], ["M9", 458.68, 150.0], ["M9", 458.68, 153.6], ["M9", 458.68, 157.2], ["M9", 464.08, 142.8], ["M9", 464.08, 146.4], ["M9", 464.08, 150.0], ["M9", 464.08, 153.6], ["M9", 464.08, 157.2],
    ["M9", 453.28, 262.8], ["M9", 453.28, 266.4], ["M9", 453.28, 270.0], ["M9", 453.28, 273.6], ["M9", 453.28, 277.2], ["M9", 458.68, 262.8], ["M9", 458.68, 266.4], ["M9", 458.68, 270.0], ["M9", 458.68, 273.6], ["M9", 458.68, 277.2], ["M9", 464.08, 262.8], ["M9", 464.08, 266.4], ["M9", 464.08, 270.0], ["M9", 464.08, 273.6], ["M9", 464.08, 277.2],
    ["M9", 518.08, 82.8], ["M9", 518.08, 86.4], ["M9", 518.08, 90.0], ["M9", 518.08, 93.6], ["M9", 518.08, 97.2], ["M9", 523.48, 82.8], ["M9", 523.48, 86.4], ["M9", 523.48, 90.0], ["M9", 523.48, 93.6], ["M9", 523.48, 97.2], ["M9", 528.88, 82.8], ["M9", 528.88, 86.4], ["M9", 528.88, 90.0], ["M9", 528.88, 93.6], ["M9", 528.88, 97.2],
    ["M9", 518.08, 202.8], ["M9", 518.08, 206.4], ["M9", 518.08, 210.0], ["M9", 518.08, 213.6], ["M9", 518.08, 217.2], ["M9", 523.48, 202.8], ["M9", 523.48, 206.4], ["M9", 523.48, 210.0], ["M9", 523.48, 213.6], ["M9", 523.48, 217.2], ["M9", 528.88, 202.8], ["M9", 528.88, 206.4], ["M9", 528.88, 210.0], ["M9", 528.88, 213.6], ["M9", 528.88, 217.2],
    ["M9", 582.88, 22.8], ["M9", 582.88, 26.4], ["M9", 582.88, 30.0], ["M9", 582.88, 33.6], ["M9", 582.88, 37.2], ["M9", 588.28, 22.8], ["M9", 588.28, 26.4], ["M9", 588.28, 30.0], ["M9", 588.28, 33.6], ["M9", 588.28, 37.2], ["M9", 593.68, 22.8], ["M9", 593.68, 26.4], ["M9", 593.68, 30.0], ["M9", 593.68, 33.6], ["M9", 593.68, 37.2],
    ["M9", 582.88, 142.8], ["M9", 582.88, 146.4], ["M9", 582.88, 150.0], ["M9", 582.88, 153.6], ["M9", 582.88, 157.2], ["M9", 588.28, 142.8], ["M9", 588.28, 146.4], ["M9", 588.28, 150.0], ["M9", 588.28, 153.6], ["M9", 588.28, 157.2], ["M9", 593.68, 142.8], ["M9", 593.68, 146.4], ["M9", 593.68, 150.0], ["M9", 593.68, 153.6], ["M9", 593.68, 157.2],
    ["M9", 582.88, 262.8], ["M9", 582.88, 266.4], ["M9", 582.88, 270.0], ["M9", 582.88, 273.6], ["M9", 582.88, 277.2], ["M9", 588.28, 262.8], ["M9", 588.28, 266.4], ["M9", 588.28, 270.0], ["M9", 588.28, 273.6], ["M9", 588.28, 277.2], ["M9", 593.68, 262.8], ["M9", 593.68, 266.4], ["M9", 593.68, 270.0], ["M9", 593.68, 273.6], ["M9", 593.68, 277.2],
    ["M9", 647.68, 82.8], ["M9", 647.68, 86.4], ["M9", 647.68, 90.0], ["M9", 647.68, 93.6], ["M9", 647.68, 97.2], ["M9", 653.08, 82.8], ["M9", 653.08, 86.4], ["M9", 653.08, 90.0], ["M9", 653.08, 93.6], ["M9", 653.08, 97.2], ["M9", 658.48, 82.8], ["M9", 658.48, 86.4], ["M9", 658.48, 90.0], ["M9", 658.48, 93.6], ["M9", 658.48, 97.2],
    ["M9", 647.68, 202.8], ["M9", 647.68, 206.4], ["M9", 647.68, 210.0], ["M9", 647.68, 213.6], ["M9", 647.68, 217.2], ["M9", 653.08, 202.8], ["M9", 653.08, 206.4], ["M9", 653.08, 210.0], ["M9", 653.08, 213.6], ["M9", 653.08, 217.2], ["M9", 658.48, 202.8], ["M9", 658.48, 206.4], ["M9", 658.48, 210.0], ["M9", 658.48, 213.6], ["M9", 658.48, 217.2],
    ["M9", 712.48, 22.8], ["M9", 712.48, 26.4], ["M9", 712.48, 30.0], ["M9", 712.48, 33.6], ["M9", 712.48, 37.2], ["M9", 717.88, 22.8], ["M9", 717.88, 26.4], ["M9", 717.88, 30.0], ["M9", 717.88, 33.6], ["M9", 717.88, 37.2], ["M9", 723.28, 22.8], ["M9", 723.28, 26.4], ["M9", 723.28, 30.0], ["M9", 723.28, 33.6], ["M9", 723.28, 37.2],
    ["M9", 712.48, 142.8], ["M9", 712.48, 146.4], ["M9", 712.48, 150.0], ["M9", 712.48, 153.6], ["M9", 712.48, 157.2], ["M9", 717.88, 142.8], ["M9", 717.88, 146.4], ["M9", 717.88, 150.0], ["M9", 717.88, 153.6], ["M9", 717.88, 157.2], ["M9", 723.28, 142.8], ["M9", 723.28, 146.4], ["M9", 723.28, 150.0], ["M9", 723.28, 153.6], ["M9", 723.28, 157.2],
    ["M9", 712.48, 262.8], ["M9", 712.48, 266.4], ["M9", 712.48, 270.0], ["M9", 712.48, 273.6], ["M9", 712.48, 277.2], ["M9", 717.88, 262.8], ["M9", 717.88, 266.4], ["M9", 717.88, 270.0], ["M9", 717.88, 273.6], ["M9", 717.88, 277.2], ["M9", 723.28, 262.8], ["M9", 723.28, 266.4], ["M9", 723.28, 270.0], ["M9", 723.28, 273.6], ["M9", 723.28, 277.2],
]
