s/    - d ( u5 Y ) ( u2 A ) + USE SIGNAL/    - d ( u5 Y ) ( u2 B ) + USE SIGNAL/
