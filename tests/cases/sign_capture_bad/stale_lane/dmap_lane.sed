s/^      sign <= sign_taken;$/      sign <= (LANE == 2) ? sign : sign_taken;/
