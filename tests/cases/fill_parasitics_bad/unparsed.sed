# A line that no section of a SPEF, power report or activity table holds
1a\
*COMMENT the fill estimate must stop at this line
