name,figure,value
