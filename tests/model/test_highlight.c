#include "hdrm_model.h"
#include "scene.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* A flat highlight of 12,000 with the reference and the long clipped must
   come out at exactly the short's normalized value. --below-clip sets the
   reference one code under clip_r, which must fail. */
int main(int argc, char **argv)
{
    struct hdrm_regs regs;
    struct scene scene;
    struct hdrm_stripe stripe;
    struct hdrm_planes planes;
    int below_clip = argc > 1 && strcmp(argv[1], "--below-clip") == 0;
    int size, i, c, differ = 0;
    int32_t worst = 0, short_value = -1, out_value = -1;

    settings_phone(&regs);
    scene_init(&scene, SCENE_FLAT, 64, 16, 11, &regs);
    scene.flat_radiance = 12000.0;
    scene_stripe(&scene, 0, 64, &stripe);
    size = stripe.width * stripe.height;
    if (below_clip)
        for (i = 0; i < size; i++)
            for (c = 0; c < 4; c++)
                stripe.quads[i].raw[HDRM_REF][c] = (uint16_t)(regs.clip_r - 1);

    if (hdrm_merge(&regs, &stripe, &planes)) {
        printf("FAIL highlight: merge failed\n");
        return 1;
    }

    for (i = 0; i < size; i++) {
        for (c = 0; c < 4; c++) {
            int32_t expected = planes.g0[HDRM_SHORT][c][i];
            int32_t diff = planes.out[c][i] - expected;
            if (diff < 0)
                diff = -diff;
            if (diff) {
                differ++;
                if (diff > worst) {
                    worst = diff;
                    short_value = expected;
                    out_value = planes.out[c][i];
                }
            }
        }
    }

    if (differ) {
        printf("FAIL highlight: %d of %d samples differ from the short's normalized value, largest difference %d (out %d, short %d)\n",
               differ, 4 * size, worst, out_value, short_value);
    } else {
        printf("PASS highlight: all %d samples of the 64 x 16 stripe are %d, the short's normalized value\n",
               4 * size, planes.out[0][0]);
    }
    hdrm_planes_free(&planes);
    free(stripe.quads);
    return differ ? 1 : 0;
}
