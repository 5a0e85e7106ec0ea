# spare name, then the ECO and the function that it serves
