# Supply feed points at the bumps, written by scripts/bump_sources.py; do not edit
# Die 510.56 x 390.3 um. Each bump is a 16 um pad on its net's M9 strap,
# given as 5 points along the strap under the pad.
[power]
# VDD: 120 bumps
sources.VDD = [
  ["M9", 30.0, 12.0],
  ["M9", 30.0, 16.0],
  ["M9", 30.0, 20.0],
  ["M9", 30.0, 24.0],
  ["M9", 30.0, 28.0],
  ["M9", 30.0, 52.0],
  ["M9", 30.0, 56.0],
  ["M9", 30.0, 60.0],
  ["M9", 30.0, 64.0],
  ["M9", 30.0, 68.0],
  ["M9", 30.0, 92.0],
  ["M9", 30.0, 96.0],
  ["M9", 30.0, 100.0],
  ["M9", 30.0, 104.0],
  ["M9", 30.0, 108.0],
  ["M9", 30.0, 132.0],
  ["M9", 30.0, 136.0],
  ["M9", 30.0, 140.0],
  ["M9", 30.0, 144.0],
  ["M9", 30.0, 148.0],
  ["M9", 30.0, 172.0],
  ["M9", 30.0, 176.0],
  ["M9", 30.0, 180.0],
  ["M9", 30.0, 184.0],
  ["M9", 30.0, 188.0],
  ["M9", 30.0, 212.0],
  ["M9", 30.0, 216.0],
  ["M9", 30.0, 220.0],
  ["M9", 30.0, 224.0],
  ["M9", 30.0, 228.0],
  ["M9", 30.0, 252.0],
  ["M9", 30.0, 256.0],
  ["M9", 30.0, 260.0],
  ["M9", 30.0, 264.0],
  ["M9", 30.0, 268.0],
  ["M9", 30.0, 292.0],
  ["M9", 30.0, 296.0],
  ["M9", 30.0, 300.0],
  ["M9", 30.0, 304.0],
  ["M9", 30.0, 308.0],
  ["M9", 30.0, 332.0],
  ["M9", 30.0, 336.0],
  ["M9", 30.0, 340.0],
  ["M9", 30.0, 344.0],
  ["M9", 30.0, 348.0],
  ["M9", 30.0, 372.0],
  ["M9", 30.0, 376.0],
  ["M9", 30.0, 380.0],
  ["M9", 30.0, 384.0],
  ["M9", 30.0, 388.0],
  ["M9", 70.0, 12.0],
  ["M9", 70.0, 16.0],
  ["M9", 70.0, 20.0],
  ["M9", 70.0, 24.0],
  ["M9", 70.0, 28.0],
  ["M9", 70.0, 52.0],
  ["M9", 70.0, 56.0],
  ["M9", 70.0, 60.0],
  ["M9", 70.0, 64.0],
  ["M9", 70.0, 68.0],
  ["M9", 70.0, 92.0],
  ["M9", 70.0, 96.0],
  ["M9", 70.0, 100.0],
  ["M9", 70.0, 104.0],
  ["M9", 70.0, 108.0],
  ["M9", 70.0, 132.0],
  ["M9", 70.0, 136.0],
  ["M9", 70.0, 140.0],
  ["M9", 70.0, 144.0],
  ["M9", 70.0, 148.0],
  ["M9", 70.0, 172.0],
  ["M9", 70.0, 176.0],
  ["M9", 70.0, 180.0],
  ["M9", 70.0, 184.0],
  ["M9", 70.0, 188.0],
  ["M9", 70.0, 212.0],
  ["M9", 70.0, 216.0],
  ["M9", 70.0, 220.0],
  ["M9", 70.0, 224.0],
  ["M9", 70.0, 228.0],
  ["M9", 70.0, 252.0],
  ["M9", 70.0, 256.0],
  ["M9", 70.0, 260.0],
  ["M9", 70.0, 264.0],
  ["M9", 70.0, 268.0],
  ["M9", 70.0, 292.0],
  ["M9", 70.0, 296.0],
  ["M9", 70.0, 300.0],
  ["M9", 70.0, 304.0],
  ["M9", 70.0, 308.0],
  ["M9", 70.0, 332.0],
  ["M9", 70.0, 336.0],
  ["M9", 70.0, 340.0],
  ["M9", 70.0, 344.0],
  ["M9", 70.0, 348.0],
  ["M9", 70.0, 372.0],
  ["M9", 70.0, 376.0],
  ["M9", 70.0, 380.0],
  ["M9", 70.0, 384.0],
  ["M9", 70.0, 388.0],
  ["M9", 110.0, 12.0],
  ["M9", 110.0, 16.0],
  ["M9", 110.0, 20.0],
  ["M9", 110.0, 24.0],
  ["M9", 110.0, 28.0],
  ["M9", 110.0, 52.0],
  ["M9", 110.0, 56.0],
  ["M9", 110.0, 60.0],
  ["M9", 110.0, 64.0],
  ["M9", 110.0, 68.0],
  ["M9", 110.0, 92.0],
  ["M9", 110.0, 96.0],
  ["M9", 110.0, 100.0],
  ["M9", 110.0, 104.0],
  ["M9", 110.0, 108.0],
  ["M9", 110.0, 132.0],
  ["M9", 110.0, 136.0],
  ["M9", 110.0, 140.0],
  ["M9", 110.0, 144.0],
  ["M9", 110.0, 148.0],
  ["M9", 110.0, 172.0],
  ["M9", 110.0, 176.0],
  ["M9", 110.0, 180.0],
  ["M9", 110.0, 184.0],
  ["M9", 110.0, 188.0],
  ["M9", 110.0, 212.0],
  ["M9", 110.0, 216.0],
  ["M9", 110.0, 220.0],
  ["M9", 110.0, 224.0],
  ["M9", 110.0, 228.0],
  ["M9", 110.0, 252.0],
  ["M9", 110.0, 256.0],
  ["M9", 110.0, 260.0],
  ["M9", 110.0, 264.0],
  ["M9", 110.0, 268.0],
  ["M9", 110.0, 292.0],
  ["M9", 110.0, 296.0],
  ["M9", 110.0, 300.0],
  ["M9", 110.0, 304.0],
  ["M9", 110.0, 308.0],
  ["M9", 110.0, 332.0],
  ["M9", 110.0, 336.0],
  ["M9", 110.0, 340.0],
  ["M9", 110.0, 344.0],
  ["M9", 110.0, 348.0],
  ["M9", 110.0, 372.0],
  ["M9", 110.0, 376.0],
  ["M9", 110.0, 380.0],
  ["M9", 110.0, 384.0],
  ["M9", 110.0, 388.0],
  ["M9", 150.0, 12.0],
  ["M9", 150.0, 16.0],
  ["M9", 150.0, 20.0],
  ["M9", 150.0, 24.0],
  ["M9", 150.0, 28.0],
  ["M9", 150.0, 52.0],
  ["M9", 150.0, 56.0],
  ["M9", 150.0, 60.0],
  ["M9", 150.0, 64.0],
  ["M9", 150.0, 68.0],
  ["M9", 150.0, 92.0],
  ["M9", 150.0, 96.0],
  ["M9", 150.0, 100.0],
  ["M9", 150.0, 104.0],
  ["M9", 150.0, 108.0],
  ["M9", 150.0, 132.0],
  ["M9", 150.0, 136.0],
  ["M9", 150.0, 140.0],
  ["M9", 150.0, 144.0],
  ["M9", 150.0, 148.0],
  ["M9", 150.0, 172.0],
  ["M9", 150.0, 176.0],
  ["M9", 150.0, 180.0],
  ["M9", 150.0, 184.0],
  ["M9", 150.0, 188.0],
  ["M9", 150.0, 212.0],
  ["M9", 150.0, 216.0],
  ["M9", 150.0, 220.0],
  ["M9", 150.0, 224.0],
  ["M9", 150.0, 228.0],
  ["M9", 150.0, 252.0],
  ["M9", 150.0, 256.0],
  ["M9", 150.0, 260.0],
  ["M9", 150.0, 264.0],
  ["M9", 150.0, 268.0],
  ["M9", 150.0, 292.0],
  ["M9", 150.0, 296.0],
  ["M9", 150.0, 300.0],
  ["M9", 150.0, 304.0],
  ["M9", 150.0, 308.0],
  ["M9", 150.0, 332.0],
  ["M9", 150.0, 336.0],
  ["M9", 150.0, 340.0],
  ["M9", 150.0, 344.0],
  ["M9", 150.0, 348.0],
  ["M9", 150.0, 372.0],
  ["M9", 150.0, 376.0],
  ["M9", 150.0, 380.0],
  ["M9", 150.0, 384.0],
  ["M9", 150.0, 388.0],
  ["M9", 190.0, 12.0],
  ["M9", 190.0, 16.0],
  ["M9", 190.0, 20.0],
  ["M9", 190.0, 24.0],
  ["M9", 190.0, 28.0],
  ["M9", 190.0, 52.0],
  ["M9", 190.0, 56.0],
  ["M9", 190.0, 60.0],
  ["M9", 190.0, 64.0],
  ["M9", 190.0, 68.0],
  ["M9", 190.0, 92.0],
  ["M9", 190.0, 96.0],
  ["M9", 190.0, 100.0],
  ["M9", 190.0, 104.0],
  ["M9", 190.0, 108.0],
  ["M9", 190.0, 132.0],
  ["M9", 190.0, 136.0],
  ["M9", 190.0, 140.0],
  ["M9", 190.0, 144.0],
  ["M9", 190.0, 148.0],
  ["M9", 190.0, 172.0],
  ["M9", 190.0, 176.0],
  ["M9", 190.0, 180.0],
  ["M9", 190.0, 184.0],
  ["M9", 190.0, 188.0],
  ["M9", 190.0, 212.0],
  ["M9", 190.0, 216.0],
  ["M9", 190.0, 220.0],
  ["M9", 190.0, 224.0],
  ["M9", 190.0, 228.0],
  ["M9", 190.0, 252.0],
  ["M9", 190.0, 256.0],
  ["M9", 190.0, 260.0],
  ["M9", 190.0, 264.0],
  ["M9", 190.0, 268.0],
  ["M9", 190.0, 292.0],
  ["M9", 190.0, 296.0],
  ["M9", 190.0, 300.0],
  ["M9", 190.0, 304.0],
  ["M9", 190.0, 308.0],
  ["M9", 190.0, 332.0],
  ["M9", 190.0, 336.0],
  ["M9", 190.0, 340.0],
  ["M9", 190.0, 344.0],
  ["M9", 190.0, 348.0],
  ["M9", 190.0, 372.0],
  ["M9", 190.0, 376.0],
  ["M9", 190.0, 380.0],
  ["M9", 190.0, 384.0],
  ["M9", 190.0, 388.0],
  ["M9", 230.0, 12.0],
  ["M9", 230.0, 16.0],
  ["M9", 230.0, 20.0],
  ["M9", 230.0, 24.0],
  ["M9", 230.0, 28.0],
  ["M9", 230.0, 52.0],
  ["M9", 230.0, 56.0],
  ["M9", 230.0, 60.0],
  ["M9", 230.0, 64.0],
  ["M9", 230.0, 68.0],
  ["M9", 230.0, 92.0],
  ["M9", 230.0, 96.0],
  ["M9", 230.0, 100.0],
  ["M9", 230.0, 104.0],
  ["M9", 230.0, 108.0],
  ["M9", 230.0, 132.0],
  ["M9", 230.0, 136.0],
  ["M9", 230.0, 140.0],
  ["M9", 230.0, 144.0],
  ["M9", 230.0, 148.0],
  ["M9", 230.0, 172.0],
  ["M9", 230.0, 176.0],
  ["M9", 230.0, 180.0],
  ["M9", 230.0, 184.0],
  ["M9", 230.0, 188.0],
  ["M9", 230.0, 212.0],
  ["M9", 230.0, 216.0],
  ["M9", 230.0, 220.0],
  ["M9", 230.0, 224.0],
  ["M9", 230.0, 228.0],
  ["M9", 230.0, 252.0],
  ["M9", 230.0, 256.0],
  ["M9", 230.0, 260.0],
  ["M9", 230.0, 264.0],
  ["M9", 230.0, 268.0],
  ["M9", 230.0, 292.0],
  ["M9", 230.0, 296.0],
  ["M9", 230.0, 300.0],
  ["M9", 230.0, 304.0],
  ["M9", 230.0, 308.0],
  ["M9", 230.0, 332.0],
  ["M9", 230.0, 336.0],
  ["M9", 230.0, 340.0],
  ["M9", 230.0, 344.0],
  ["M9", 230.0, 348.0],
  ["M9", 230.0, 372.0],
  ["M9", 230.0, 376.0],
  ["M9", 230.0, 380.0],
  ["M9", 230.0, 384.0],
  ["M9", 230.0, 388.0],
  ["M9", 270.0, 12.0],
  ["M9", 270.0, 16.0],
  ["M9", 270.0, 20.0],
  ["M9", 270.0, 24.0],
  ["M9", 270.0, 28.0],
  ["M9", 270.0, 52.0],
  ["M9", 270.0, 56.0],
  ["M9", 270.0, 60.0],
  ["M9", 270.0, 64.0],
  ["M9", 270.0, 68.0],
  ["M9", 270.0, 92.0],
  ["M9", 270.0, 96.0],
  ["M9", 270.0, 100.0],
  ["M9", 270.0, 104.0],
  ["M9", 270.0, 108.0],
  ["M9", 270.0, 132.0],
  ["M9", 270.0, 136.0],
  ["M9", 270.0, 140.0],
  ["M9", 270.0, 144.0],
  ["M9", 270.0, 148.0],
  ["M9", 270.0, 172.0],
  ["M9", 270.0, 176.0],
  ["M9", 270.0, 180.0],
  ["M9", 270.0, 184.0],
  ["M9", 270.0, 188.0],
  ["M9", 270.0, 212.0],
  ["M9", 270.0, 216.0],
  ["M9", 270.0, 220.0],
  ["M9", 270.0, 224.0],
  ["M9", 270.0, 228.0],
  ["M9", 270.0, 252.0],
  ["M9", 270.0, 256.0],
  ["M9", 270.0, 260.0],
  ["M9", 270.0, 264.0],
  ["M9", 270.0, 268.0],
  ["M9", 270.0, 292.0],
  ["M9", 270.0, 296.0],
  ["M9", 270.0, 300.0],
  ["M9", 270.0, 304.0],
  ["M9", 270.0, 308.0],
  ["M9", 270.0, 332.0],
  ["M9", 270.0, 336.0],
  ["M9", 270.0, 340.0],
  ["M9", 270.0, 344.0],
  ["M9", 270.0, 348.0],
  ["M9", 270.0, 372.0],
  ["M9", 270.0, 376.0],
  ["M9", 270.0, 380.0],
  ["M9", 270.0, 384.0],
  ["M9", 270.0, 388.0],
  ["M9", 310.0, 12.0],
  ["M9", 310.0, 16.0],
  ["M9", 310.0, 20.0],
  ["M9", 310.0, 24.0],
  ["M9", 310.0, 28.0],
  ["M9", 310.0, 52.0],
  ["M9", 310.0, 56.0],
  ["M9", 310.0, 60.0],
  ["M9", 310.0, 64.0],
  ["M9", 310.0, 68.0],
  ["M9", 310.0, 92.0],
  ["M9", 310.0, 96.0],
  ["M9", 310.0, 100.0],
  ["M9", 310.0, 104.0],
  ["M9", 310.0, 108.0],
  ["M9", 310.0, 132.0],
  ["M9", 310.0, 136.0],
  ["M9", 310.0, 140.0],
  ["M9", 310.0, 144.0],
  ["M9", 310.0, 148.0],
  ["M9", 310.0, 172.0],
  ["M9", 310.0, 176.0],
  ["M9", 310.0, 180.0],
  ["M9", 310.0, 184.0],
  ["M9", 310.0, 188.0],
  ["M9", 310.0, 212.0],
  ["M9", 310.0, 216.0],
  ["M9", 310.0, 220.0],
  ["M9", 310.0, 224.0],
  ["M9", 310.0, 228.0],
  ["M9", 310.0, 252.0],
  ["M9", 310.0, 256.0],
  ["M9", 310.0, 260.0],
  ["M9", 310.0, 264.0],
  ["M9", 310.0, 268.0],
  ["M9", 310.0, 292.0],
  ["M9", 310.0, 296.0],
  ["M9", 310.0, 300.0],
  ["M9", 310.0, 304.0],
  ["M9", 310.0, 308.0],
  ["M9", 310.0, 332.0],
  ["M9", 310.0, 336.0],
  ["M9", 310.0, 340.0],
  ["M9", 310.0, 344.0],
  ["M9", 310.0, 348.0],
  ["M9", 310.0, 372.0],
  ["M9", 310.0, 376.0],
  ["M9", 310.0, 380.0],
  ["M9", 310.0, 384.0],
  ["M9", 310.0, 388.0],
  ["M9", 350.0, 12.0],
  ["M9", 350.0, 16.0],
  ["M9", 350.0, 20.0],
  ["M9", 350.0, 24.0],
  ["M9", 350.0, 28.0],
  ["M9", 350.0, 52.0],
  ["M9", 350.0, 56.0],
  ["M9", 350.0, 60.0],
  ["M9", 350.0, 64.0],
  ["M9", 350.0, 68.0],
  ["M9", 350.0, 92.0],
  ["M9", 350.0, 96.0],
  ["M9", 350.0, 100.0],
  ["M9", 350.0, 104.0],
  ["M9", 350.0, 108.0],
  ["M9", 350.0, 132.0],
  ["M9", 350.0, 136.0],
  ["M9", 350.0, 140.0],
  ["M9", 350.0, 144.0],
  ["M9", 350.0, 148.0],
  ["M9", 350.0, 172.0],
  ["M9", 350.0, 176.0],
  ["M9", 350.0, 180.0],
  ["M9", 350.0, 184.0],
  ["M9", 350.0, 188.0],
  ["M9", 350.0, 212.0],
  ["M9", 350.0, 216.0],
  ["M9", 350.0, 220.0],
  ["M9", 350.0, 224.0],
  ["M9", 350.0, 228.0],
  ["M9", 350.0, 252.0],
  ["M9", 350.0, 256.0],
  ["M9", 350.0, 260.0],
  ["M9", 350.0, 264.0],
  ["M9", 350.0, 268.0],
  ["M9", 350.0, 292.0],
  ["M9", 350.0, 296.0],
  ["M9", 350.0, 300.0],
  ["M9", 350.0, 304.0],
  ["M9", 350.0, 308.0],
  ["M9", 350.0, 332.0],
  ["M9", 350.0, 336.0],
  ["M9", 350.0, 340.0],
  ["M9", 350.0, 344.0],
  ["M9", 350.0, 348.0],
  ["M9", 350.0, 372.0],
  ["M9", 350.0, 376.0],
  ["M9", 350.0, 380.0],
  ["M9", 350.0, 384.0],
  ["M9", 350.0, 388.0],
  ["M9", 390.0, 12.0],
  ["M9", 390.0, 16.0],
  ["M9", 390.0, 20.0],
  ["M9", 390.0, 24.0],
  ["M9", 390.0, 28.0],
  ["M9", 390.0, 52.0],
  ["M9", 390.0, 56.0],
  ["M9", 390.0, 60.0],
  ["M9", 390.0, 64.0],
  ["M9", 390.0, 68.0],
  ["M9", 390.0, 92.0],
  ["M9", 390.0, 96.0],
  ["M9", 390.0, 100.0],
  ["M9", 390.0, 104.0],
  ["M9", 390.0, 108.0],
  ["M9", 390.0, 132.0],
  ["M9", 390.0, 136.0],
  ["M9", 390.0, 140.0],
  ["M9", 390.0, 144.0],
  ["M9", 390.0, 148.0],
  ["M9", 390.0, 172.0],
  ["M9", 390.0, 176.0],
  ["M9", 390.0, 180.0],
  ["M9", 390.0, 184.0],
  ["M9", 390.0, 188.0],
  ["M9", 390.0, 212.0],
  ["M9", 390.0, 216.0],
  ["M9", 390.0, 220.0],
  ["M9", 390.0, 224.0],
  ["M9", 390.0, 228.0],
  ["M9", 390.0, 252.0],
  ["M9", 390.0, 256.0],
  ["M9", 390.0, 260.0],
  ["M9", 390.0, 264.0],
  ["M9", 390.0, 268.0],
  ["M9", 390.0, 292.0],
  ["M9", 390.0, 296.0],
  ["M9", 390.0, 300.0],
  ["M9", 390.0, 304.0],
  ["M9", 390.0, 308.0],
  ["M9", 390.0, 332.0],
  ["M9", 390.0, 336.0],
  ["M9", 390.0, 340.0],
  ["M9", 390.0, 344.0],
  ["M9", 390.0, 348.0],
  ["M9", 390.0, 372.0],
  ["M9", 390.0, 376.0],
  ["M9", 390.0, 380.0],
  ["M9", 390.0, 384.0],
  ["M9", 390.0, 388.0],
  ["M9", 430.0, 12.0],
  ["M9", 430.0, 16.0],
  ["M9", 430.0, 20.0],
  ["M9", 430.0, 24.0],
  ["M9", 430.0, 28.0],
  ["M9", 430.0, 52.0],
  ["M9", 430.0, 56.0],
  ["M9", 430.0, 60.0],
  ["M9", 430.0, 64.0],
  ["M9", 430.0, 68.0],
  ["M9", 430.0, 92.0],
  ["M9", 430.0, 96.0],
  ["M9", 430.0, 100.0],
  ["M9", 430.0, 104.0],
  ["M9", 430.0, 108.0],
  ["M9", 430.0, 132.0],
  ["M9", 430.0, 136.0],
  ["M9", 430.0, 140.0],
  ["M9", 430.0, 144.0],
  ["M9", 430.0, 148.0],
  ["M9", 430.0, 172.0],
  ["M9", 430.0, 176.0],
  ["M9", 430.0, 180.0],
  ["M9", 430.0, 184.0],
  ["M9", 430.0, 188.0],
  ["M9", 430.0, 212.0],
  ["M9", 430.0, 216.0],
  ["M9", 430.0, 220.0],
  ["M9", 430.0, 224.0],
  ["M9", 430.0, 228.0],
  ["M9", 430.0, 252.0],
  ["M9", 430.0, 256.0],
  ["M9", 430.0, 260.0],
  ["M9", 430.0, 264.0],
  ["M9", 430.0, 268.0],
  ["M9", 430.0, 292.0],
  ["M9", 430.0, 296.0],
  ["M9", 430.0, 300.0],
  ["M9", 430.0, 304.0],
  ["M9", 430.0, 308.0],
  ["M9", 430.0, 332.0],
  ["M9", 430.0, 336.0],
  ["M9", 430.0, 340.0],
  ["M9", 430.0, 344.0],
  ["M9", 430.0, 348.0],
  ["M9", 430.0, 372.0],
  ["M9", 430.0, 376.0],
  ["M9", 430.0, 380.0],
  ["M9", 430.0, 384.0],
  ["M9", 430.0, 388.0],
  ["M9", 470.0, 12.0],
  ["M9", 470.0, 16.0],
  ["M9", 470.0, 20.0],
  ["M9", 470.0, 24.0],
  ["M9", 470.0, 28.0],
  ["M9", 470.0, 52.0],
  ["M9", 470.0, 56.0],
  ["M9", 470.0, 60.0],
  ["M9", 470.0, 64.0],
  ["M9", 470.0, 68.0],
  ["M9", 470.0, 92.0],
  ["M9", 470.0, 96.0],
  ["M9", 470.0, 100.0],
  ["M9", 470.0, 104.0],
  ["M9", 470.0, 108.0],
  ["M9", 470.0, 132.0],
  ["M9", 470.0, 136.0],
  ["M9", 470.0, 140.0],
  ["M9", 470.0, 144.0],
  ["M9", 470.0, 148.0],
  ["M9", 470.0, 172.0],
  ["M9", 470.0, 176.0],
  ["M9", 470.0, 180.0],
  ["M9", 470.0, 184.0],
  ["M9", 470.0, 188.0],
  ["M9", 470.0, 212.0],
  ["M9", 470.0, 216.0],
  ["M9", 470.0, 220.0],
  ["M9", 470.0, 224.0],
  ["M9", 470.0, 228.0],
  ["M9", 470.0, 252.0],
  ["M9", 470.0, 256.0],
  ["M9", 470.0, 260.0],
  ["M9", 470.0, 264.0],
  ["M9", 470.0, 268.0],
  ["M9", 470.0, 292.0],
  ["M9", 470.0, 296.0],
  ["M9", 470.0, 300.0],
  ["M9", 470.0, 304.0],
  ["M9", 470.0, 308.0],
  ["M9", 470.0, 332.0],
  ["M9", 470.0, 336.0],
  ["M9", 470.0, 340.0],
  ["M9", 470.0, 344.0],
  ["M9", 470.0, 348.0],
  ["M9", 470.0, 372.0],
  ["M9", 470.0, 376.0],
  ["M9", 470.0, 380.0],
  ["M9", 470.0, 384.0],
  ["M9", 470.0, 388.0],
]
# VSS: 117 bumps
sources.VSS = [
  ["M9", 10.0, 32.0],
  ["M9", 10.0, 36.0],
  ["M9", 10.0, 40.0],
  ["M9", 10.0, 44.0],
  ["M9", 10.0, 48.0],
  ["M9", 10.0, 72.0],
  ["M9", 10.0, 76.0],
  ["M9", 10.0, 80.0],
  ["M9", 10.0, 84.0],
  ["M9", 10.0, 88.0],
  ["M9", 10.0, 112.0],
  ["M9", 10.0, 116.0],
  ["M9", 10.0, 120.0],
  ["M9", 10.0, 124.0],
  ["M9", 10.0, 128.0],
  ["M9", 10.0, 152.0],
  ["M9", 10.0, 156.0],
  ["M9", 10.0, 160.0],
  ["M9", 10.0, 164.0],
  ["M9", 10.0, 168.0],
  ["M9", 10.0, 192.0],
  ["M9", 10.0, 196.0],
  ["M9", 10.0, 200.0],
  ["M9", 10.0, 204.0],
  ["M9", 10.0, 208.0],
  ["M9", 10.0, 232.0],
  ["M9", 10.0, 236.0],
  ["M9", 10.0, 240.0],
  ["M9", 10.0, 244.0],
  ["M9", 10.0, 248.0],
  ["M9", 10.0, 272.0],
  ["M9", 10.0, 276.0],
  ["M9", 10.0, 280.0],
  ["M9", 10.0, 284.0],
  ["M9", 10.0, 288.0],
  ["M9", 10.0, 312.0],
  ["M9", 10.0, 316.0],
  ["M9", 10.0, 320.0],
  ["M9", 10.0, 324.0],
  ["M9", 10.0, 328.0],
  ["M9", 10.0, 352.0],
  ["M9", 10.0, 356.0],
  ["M9", 10.0, 360.0],
  ["M9", 10.0, 364.0],
  ["M9", 10.0, 368.0],
  ["M9", 50.0, 32.0],
  ["M9", 50.0, 36.0],
  ["M9", 50.0, 40.0],
  ["M9", 50.0, 44.0],
  ["M9", 50.0, 48.0],
  ["M9", 50.0, 72.0],
  ["M9", 50.0, 76.0],
  ["M9", 50.0, 80.0],
  ["M9", 50.0, 84.0],
  ["M9", 50.0, 88.0],
  ["M9", 50.0, 112.0],
  ["M9", 50.0, 116.0],
  ["M9", 50.0, 120.0],
  ["M9", 50.0, 124.0],
  ["M9", 50.0, 128.0],
  ["M9", 50.0, 152.0],
  ["M9", 50.0, 156.0],
  ["M9", 50.0, 160.0],
  ["M9", 50.0, 164.0],
  ["M9", 50.0, 168.0],
  ["M9", 50.0, 192.0],
  ["M9", 50.0, 196.0],
  ["M9", 50.0, 200.0],
  ["M9", 50.0, 204.0],
  ["M9", 50.0, 208.0],
  ["M9", 50.0, 232.0],
  ["M9", 50.0, 236.0],
  ["M9", 50.0, 240.0],
  ["M9", 50.0, 244.0],
  ["M9", 50.0, 248.0],
  ["M9", 50.0, 272.0],
  ["M9", 50.0, 276.0],
  ["M9", 50.0, 280.0],
  ["M9", 50.0, 284.0],
  ["M9", 50.0, 288.0],
  ["M9", 50.0, 312.0],
  ["M9", 50.0, 316.0],
  ["M9", 50.0, 320.0],
  ["M9", 50.0, 324.0],
  ["M9", 50.0, 328.0],
  ["M9", 50.0, 352.0],
  ["M9", 50.0, 356.0],
  ["M9", 50.0, 360.0],
  ["M9", 50.0, 364.0],
  ["M9", 50.0, 368.0],
  ["M9", 90.0, 32.0],
  ["M9", 90.0, 36.0],
  ["M9", 90.0, 40.0],
  ["M9", 90.0, 44.0],
  ["M9", 90.0, 48.0],
  ["M9", 90.0, 72.0],
  ["M9", 90.0, 76.0],
  ["M9", 90.0, 80.0],
  ["M9", 90.0, 84.0],
  ["M9", 90.0, 88.0],
  ["M9", 90.0, 112.0],
  ["M9", 90.0, 116.0],
  ["M9", 90.0, 120.0],
  ["M9", 90.0, 124.0],
  ["M9", 90.0, 128.0],
  ["M9", 90.0, 152.0],
  ["M9", 90.0, 156.0],
  ["M9", 90.0, 160.0],
  ["M9", 90.0, 164.0],
  ["M9", 90.0, 168.0],
  ["M9", 90.0, 192.0],
  ["M9", 90.0, 196.0],
  ["M9", 90.0, 200.0],
  ["M9", 90.0, 204.0],
  ["M9", 90.0, 208.0],
  ["M9", 90.0, 232.0],
  ["M9", 90.0, 236.0],
  ["M9", 90.0, 240.0],
  ["M9", 90.0, 244.0],
  ["M9", 90.0, 248.0],
  ["M9", 90.0, 272.0],
  ["M9", 90.0, 276.0],
  ["M9", 90.0, 280.0],
  ["M9", 90.0, 284.0],
  ["M9", 90.0, 288.0],
  ["M9", 90.0, 312.0],
  ["M9", 90.0, 316.0],
  ["M9", 90.0, 320.0],
  ["M9", 90.0, 324.0],
  ["M9", 90.0, 328.0],
  ["M9", 90.0, 352.0],
  ["M9", 90.0, 356.0],
  ["M9", 90.0, 360.0],
  ["M9", 90.0, 364.0],
  ["M9", 90.0, 368.0],
  ["M9", 130.0, 32.0],
  ["M9", 130.0, 36.0],
  ["M9", 130.0, 40.0],
  ["M9", 130.0, 44.0],
  ["M9", 130.0, 48.0],
  ["M9", 130.0, 72.0],
  ["M9", 130.0, 76.0],
  ["M9", 130.0, 80.0],
  ["M9", 130.0, 84.0],
  ["M9", 130.0, 88.0],
  ["M9", 130.0, 112.0],
  ["M9", 130.0, 116.0],
  ["M9", 130.0, 120.0],
  ["M9", 130.0, 124.0],
  ["M9", 130.0, 128.0],
  ["M9", 130.0, 152.0],
  ["M9", 130.0, 156.0],
  ["M9", 130.0, 160.0],
  ["M9", 130.0, 164.0],
  ["M9", 130.0, 168.0],
  ["M9", 130.0, 192.0],
  ["M9", 130.0, 196.0],
  ["M9", 130.0, 200.0],
  ["M9", 130.0, 204.0],
  ["M9", 130.0, 208.0],
  ["M9", 130.0, 232.0],
  ["M9", 130.0, 236.0],
  ["M9", 130.0, 240.0],
  ["M9", 130.0, 244.0],
  ["M9", 130.0, 248.0],
  ["M9", 130.0, 272.0],
  ["M9", 130.0, 276.0],
  ["M9", 130.0, 280.0],
  ["M9", 130.0, 284.0],
  ["M9", 130.0, 288.0],
  ["M9", 130.0, 312.0],
  ["M9", 130.0, 316.0],
  ["M9", 130.0, 320.0],
  ["M9", 130.0, 324.0],
  ["M9", 130.0, 328.0],
  ["M9", 130.0, 352.0],
  ["M9", 130.0, 356.0],
  ["M9", 130.0, 360.0],
  ["M9", 130.0, 364.0],
  ["M9", 130.0, 368.0],
  ["M9", 170.0, 32.0],
  ["M9", 170.0, 36.0],
  ["M9", 170.0, 40.0],
  ["M9", 170.0, 44.0],
  ["M9", 170.0, 48.0],
  ["M9", 170.0, 72.0],
  ["M9", 170.0, 76.0],
  ["M9", 170.0, 80.0],
  ["M9", 170.0, 84.0],
  ["M9", 170.0, 88.0],
  ["M9", 170.0, 112.0],
  ["M9", 170.0, 116.0],
  ["M9", 170.0, 120.0],
  ["M9", 170.0, 124.0],
  ["M9", 170.0, 128.0],
  ["M9", 170.0, 152.0],
  ["M9", 170.0, 156.0],
  ["M9", 170.0, 160.0],
  ["M9", 170.0, 164.0],
  ["M9", 170.0, 168.0],
  ["M9", 170.0, 192.0],
  ["M9", 170.0, 196.0],
  ["M9", 170.0, 200.0],
  ["M9", 170.0, 204.0],
  ["M9", 170.0, 208.0],
  ["M9", 170.0, 232.0],
  ["M9", 170.0, 236.0],
  ["M9", 170.0, 240.0],
  ["M9", 170.0, 244.0],
  ["M9", 170.0, 248.0],
  ["M9", 170.0, 272.0],
  ["M9", 170.0, 276.0],
  ["M9", 170.0, 280.0],
  ["M9", 170.0, 284.0],
  ["M9", 170.0, 288.0],
  ["M9", 170.0, 312.0],
  ["M9", 170.0, 316.0],
  ["M9", 170.0, 320.0],
  ["M9", 170.0, 324.0],
  ["M9", 170.0, 328.0],
  ["M9", 170.0, 352.0],
  ["M9", 170.0, 356.0],
  ["M9", 170.0, 360.0],
  ["M9", 170.0, 364.0],
  ["M9", 170.0, 368.0],
  ["M9", 210.0, 32.0],
  ["M9", 210.0, 36.0],
  ["M9", 210.0, 40.0],
  ["M9", 210.0, 44.0],
  ["M9", 210.0, 48.0],
  ["M9", 210.0, 72.0],
  ["M9", 210.0, 76.0],
  ["M9", 210.0, 80.0],
  ["M9", 210.0, 84.0],
  ["M9", 210.0, 88.0],
  ["M9", 210.0, 112.0],
  ["M9", 210.0, 116.0],
  ["M9", 210.0, 120.0],
  ["M9", 210.0, 124.0],
  ["M9", 210.0, 128.0],
  ["M9", 210.0, 152.0],
  ["M9", 210.0, 156.0],
  ["M9", 210.0, 160.0],
  ["M9", 210.0, 164.0],
  ["M9", 210.0, 168.0],
  ["M9", 210.0, 192.0],
  ["M9", 210.0, 196.0],
  ["M9", 210.0, 200.0],
  ["M9", 210.0, 204.0],
  ["M9", 210.0, 208.0],
  ["M9", 210.0, 232.0],
  ["M9", 210.0, 236.0],
  ["M9", 210.0, 240.0],
  ["M9", 210.0, 244.0],
  ["M9", 210.0, 248.0],
  ["M9", 210.0, 272.0],
  ["M9", 210.0, 276.0],
  ["M9", 210.0, 280.0],
  ["M9", 210.0, 284.0],
  ["M9", 210.0, 288.0],
  ["M9", 210.0, 312.0],
  ["M9", 210.0, 316.0],
  ["M9", 210.0, 320.0],
  ["M9", 210.0, 324.0],
  ["M9", 210.0, 328.0],
  ["M9", 210.0, 352.0],
  ["M9", 210.0, 356.0],
  ["M9", 210.0, 360.0],
  ["M9", 210.0, 364.0],
  ["M9", 210.0, 368.0],
  ["M9", 250.0, 32.0],
  ["M9", 250.0, 36.0],
  ["M9", 250.0, 40.0],
  ["M9", 250.0, 44.0],
  ["M9", 250.0, 48.0],
  ["M9", 250.0, 72.0],
  ["M9", 250.0, 76.0],
  ["M9", 250.0, 80.0],
  ["M9", 250.0, 84.0],
  ["M9", 250.0, 88.0],
  ["M9", 250.0, 112.0],
  ["M9", 250.0, 116.0],
  ["M9", 250.0, 120.0],
  ["M9", 250.0, 124.0],
  ["M9", 250.0, 128.0],
  ["M9", 250.0, 152.0],
  ["M9", 250.0, 156.0],
  ["M9", 250.0, 160.0],
  ["M9", 250.0, 164.0],
  ["M9", 250.0, 168.0],
  ["M9", 250.0, 192.0],
  ["M9", 250.0, 196.0],
  ["M9", 250.0, 200.0],
  ["M9", 250.0, 204.0],
  ["M9", 250.0, 208.0],
  ["M9", 250.0, 232.0],
  ["M9", 250.0, 236.0],
  ["M9", 250.0, 240.0],
  ["M9", 250.0, 244.0],
  ["M9", 250.0, 248.0],
  ["M9", 250.0, 272.0],
  ["M9", 250.0, 276.0],
  ["M9", 250.0, 280.0],
  ["M9", 250.0, 284.0],
  ["M9", 250.0, 288.0],
  ["M9", 250.0, 312.0],
  ["M9", 250.0, 316.0],
  ["M9", 250.0, 320.0],
  ["M9", 250.0, 324.0],
  ["M9", 250.0, 328.0],
  ["M9", 250.0, 352.0],
  ["M9", 250.0, 356.0],
  ["M9", 250.0, 360.0],
  ["M9", 250.0, 364.0],
  ["M9", 250.0, 368.0],
  ["M9", 290.0, 32.0],
  ["M9", 290.0, 36.0],
  ["M9", 290.0, 40.0],
  ["M9", 290.0, 44.0],
  ["M9", 290.0, 48.0],
  ["M9", 290.0, 72.0],
  ["M9", 290.0, 76.0],
  ["M9", 290.0, 80.0],
  ["M9", 290.0, 84.0],
  ["M9", 290.0, 88.0],
  ["M9", 290.0, 112.0],
  ["M9", 290.0, 116.0],
  ["M9", 290.0, 120.0],
  ["M9", 290.0, 124.0],
  ["M9", 290.0, 128.0],
  ["M9", 290.0, 152.0],
  ["M9", 290.0, 156.0],
  ["M9", 290.0, 160.0],
  ["M9", 290.0, 164.0],
  ["M9", 290.0, 168.0],
  ["M9", 290.0, 192.0],
  ["M9", 290.0, 196.0],
  ["M9", 290.0, 200.0],
  ["M9", 290.0, 204.0],
  ["M9", 290.0, 208.0],
  ["M9", 290.0, 232.0],
  ["M9", 290.0, 236.0],
  ["M9", 290.0, 240.0],
  ["M9", 290.0, 244.0],
  ["M9", 290.0, 248.0],
  ["M9", 290.0, 272.0],
  ["M9", 290.0, 276.0],
  ["M9", 290.0, 280.0],
  ["M9", 290.0, 284.0],
  ["M9", 290.0, 288.0],
  ["M9", 290.0, 312.0],
  ["M9", 290.0, 316.0],
  ["M9", 290.0, 320.0],
  ["M9", 290.0, 324.0],
  ["M9", 290.0, 328.0],
  ["M9", 290.0, 352.0],
  ["M9", 290.0, 356.0],
  ["M9", 290.0, 360.0],
  ["M9", 290.0, 364.0],
  ["M9", 290.0, 368.0],
  ["M9", 330.0, 32.0],
  ["M9", 330.0, 36.0],
  ["M9", 330.0, 40.0],
  ["M9", 330.0, 44.0],
  ["M9", 330.0, 48.0],
  ["M9", 330.0, 72.0],
  ["M9", 330.0, 76.0],
  ["M9", 330.0, 80.0],
  ["M9", 330.0, 84.0],
  ["M9", 330.0, 88.0],
  ["M9", 330.0, 112.0],
  ["M9", 330.0, 116.0],
  ["M9", 330.0, 120.0],
  ["M9", 330.0, 124.0],
  ["M9", 330.0, 128.0],
  ["M9", 330.0, 152.0],
  ["M9", 330.0, 156.0],
  ["M9", 330.0, 160.0],
  ["M9", 330.0, 164.0],
  ["M9", 330.0, 168.0],
  ["M9", 330.0, 192.0],
  ["M9", 330.0, 196.0],
  ["M9", 330.0, 200.0],
  ["M9", 330.0, 204.0],
  ["M9", 330.0, 208.0],
  ["M9", 330.0, 232.0],
  ["M9", 330.0, 236.0],
  ["M9", 330.0, 240.0],
  ["M9", 330.0, 244.0],
  ["M9", 330.0, 248.0],
  ["M9", 330.0, 272.0],
  ["M9", 330.0, 276.0],
  ["M9", 330.0, 280.0],
  ["M9", 330.0, 284.0],
  ["M9", 330.0, 288.0],
  ["M9", 330.0, 312.0],
  ["M9", 330.0, 316.0],
  ["M9", 330.0, 320.0],
  ["M9", 330.0, 324.0],
  ["M9", 330.0, 328.0],
  ["M9", 330.0, 352.0],
  ["M9", 330.0, 356.0],
  ["M9", 330.0, 360.0],
  ["M9", 330.0, 364.0],
  ["M9", 330.0, 368.0],
  ["M9", 370.0, 32.0],
  ["M9", 370.0, 36.0],
  ["M9", 370.0, 40.0],
  ["M9", 370.0, 44.0],
  ["M9", 370.0, 48.0],
  ["M9", 370.0, 72.0],
  ["M9", 370.0, 76.0],
  ["M9", 370.0, 80.0],
  ["M9", 370.0, 84.0],
  ["M9", 370.0, 88.0],
  ["M9", 370.0, 112.0],
  ["M9", 370.0, 116.0],
  ["M9", 370.0, 120.0],
  ["M9", 370.0, 124.0],
  ["M9", 370.0, 128.0],
  ["M9", 370.0, 152.0],
  ["M9", 370.0, 156.0],
  ["M9", 370.0, 160.0],
  ["M9", 370.0, 164.0],
  ["M9", 370.0, 168.0],
  ["M9", 370.0, 192.0],
  ["M9", 370.0, 196.0],
  ["M9", 370.0, 200.0],
  ["M9", 370.0, 204.0],
  ["M9", 370.0, 208.0],
  ["M9", 370.0, 232.0],
  ["M9", 370.0, 236.0],
  ["M9", 370.0, 240.0],
  ["M9", 370.0, 244.0],
  ["M9", 370.0, 248.0],
  ["M9", 370.0, 272.0],
  ["M9", 370.0, 276.0],
  ["M9", 370.0, 280.0],
  ["M9", 370.0, 284.0],
  ["M9", 370.0, 288.0],
  ["M9", 370.0, 312.0],
  ["M9", 370.0, 316.0],
  ["M9", 370.0, 320.0],
  ["M9", 370.0, 324.0],
  ["M9", 370.0, 328.0],
  ["M9", 370.0, 352.0],
  ["M9", 370.0, 356.0],
  ["M9", 370.0, 360.0],
  ["M9", 370.0, 364.0],
  ["M9", 370.0, 368.0],
  ["M9", 410.0, 32.0],
  ["M9", 410.0, 36.0],
  ["M9", 410.0, 40.0],
  ["M9", 410.0, 44.0],
  ["M9", 410.0, 48.0],
  ["M9", 410.0, 72.0],
  ["M9", 410.0, 76.0],
  ["M9", 410.0, 80.0],
  ["M9", 410.0, 84.0],
  ["M9", 410.0, 88.0],
  ["M9", 410.0, 112.0],
  ["M9", 410.0, 116.0],
  ["M9", 410.0, 120.0],
  ["M9", 410.0, 124.0],
  ["M9", 410.0, 128.0],
  ["M9", 410.0, 152.0],
  ["M9", 410.0, 156.0],
  ["M9", 410.0, 160.0],
  ["M9", 410.0, 164.0],
  ["M9", 410.0, 168.0],
  ["M9", 410.0, 192.0],
  ["M9", 410.0, 196.0],
  ["M9", 410.0, 200.0],
  ["M9", 410.0, 204.0],
  ["M9", 410.0, 208.0],
  ["M9", 410.0, 232.0],
  ["M9", 410.0, 236.0],
  ["M9", 410.0, 240.0],
  ["M9", 410.0, 244.0],
  ["M9", 410.0, 248.0],
  ["M9", 410.0, 272.0],
  ["M9", 410.0, 276.0],
  ["M9", 410.0, 280.0],
  ["M9", 410.0, 284.0],
  ["M9", 410.0, 288.0],
  ["M9", 410.0, 312.0],
  ["M9", 410.0, 316.0],
  ["M9", 410.0, 320.0],
  ["M9", 410.0, 324.0],
  ["M9", 410.0, 328.0],
  ["M9", 410.0, 352.0],
  ["M9", 410.0, 356.0],
  ["M9", 410.0, 360.0],
  ["M9", 410.0, 364.0],
  ["M9", 410.0, 368.0],
  ["M9", 450.0, 32.0],
  ["M9", 450.0, 36.0],
  ["M9", 450.0, 40.0],
  ["M9", 450.0, 44.0],
  ["M9", 450.0, 48.0],
  ["M9", 450.0, 72.0],
  ["M9", 450.0, 76.0],
  ["M9", 450.0, 80.0],
  ["M9", 450.0, 84.0],
  ["M9", 450.0, 88.0],
  ["M9", 450.0, 112.0],
  ["M9", 450.0, 116.0],
  ["M9", 450.0, 120.0],
  ["M9", 450.0, 124.0],
  ["M9", 450.0, 128.0],
  ["M9", 450.0, 152.0],
  ["M9", 450.0, 156.0],
  ["M9", 450.0, 160.0],
  ["M9", 450.0, 164.0],
  ["M9", 450.0, 168.0],
  ["M9", 450.0, 192.0],
  ["M9", 450.0, 196.0],
  ["M9", 450.0, 200.0],
  ["M9", 450.0, 204.0],
  ["M9", 450.0, 208.0],
  ["M9", 450.0, 232.0],
  ["M9", 450.0, 236.0],
  ["M9", 450.0, 240.0],
  ["M9", 450.0, 244.0],
  ["M9", 450.0, 248.0],
  ["M9", 450.0, 272.0],
  ["M9", 450.0, 276.0],
  ["M9", 450.0, 280.0],
  ["M9", 450.0, 284.0],
  ["M9", 450.0, 288.0],
  ["M9", 450.0, 312.0],
  ["M9", 450.0, 316.0],
  ["M9", 450.0, 320.0],
  ["M9", 450.0, 324.0],
  ["M9", 450.0, 328.0],
  ["M9", 450.0, 352.0],
  ["M9", 450.0, 356.0],
  ["M9", 450.0, 360.0],
  ["M9", 450.0, 364.0],
  ["M9", 450.0, 368.0],
  ["M9", 490.0, 32.0],
  ["M9", 490.0, 36.0],
  ["M9", 490.0, 40.0],
  ["M9", 490.0, 44.0],
  ["M9", 490.0, 48.0],
  ["M9", 490.0, 72.0],
  ["M9", 490.0, 76.0],
  ["M9", 490.0, 80.0],
  ["M9", 490.0, 84.0],
  ["M9", 490.0, 88.0],
  ["M9", 490.0, 112.0],
  ["M9", 490.0, 116.0],
  ["M9", 490.0, 120.0],
  ["M9", 490.0, 124.0],
  ["M9", 490.0, 128.0],
  ["M9", 490.0, 152.0],
  ["M9", 490.0, 156.0],
  ["M9", 490.0, 160.0],
  ["M9", 490.0, 164.0],
  ["M9", 490.0, 168.0],
  ["M9", 490.0, 192.0],
  ["M9", 490.0, 196.0],
  ["M9", 490.0, 200.0],
  ["M9", 490.0, 204.0],
  ["M9", 490.0, 208.0],
  ["M9", 490.0, 232.0],
  ["M9", 490.0, 236.0],
  ["M9", 490.0, 240.0],
  ["M9", 490.0, 244.0],
  ["M9", 490.0, 248.0],
  ["M9", 490.0, 272.0],
  ["M9", 490.0, 276.0],
  ["M9", 490.0, 280.0],
  ["M9", 490.0, 284.0],
  ["M9", 490.0, 288.0],
  ["M9", 490.0, 312.0],
  ["M9", 490.0, 316.0],
  ["M9", 490.0, 320.0],
  ["M9", 490.0, 324.0],
  ["M9", 490.0, 328.0],
  ["M9", 490.0, 352.0],
  ["M9", 490.0, 356.0],
  ["M9", 490.0, 360.0],
  ["M9", 490.0, 364.0],
  ["M9", 490.0, 368.0],
]
