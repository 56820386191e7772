# Flow settings of the 1.2 GHz grade
