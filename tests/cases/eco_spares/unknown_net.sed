s/{net net2}/{net net9}/
